set block [ord::get_db_block]
set db [ord::get_db]
set band_height 5.4
set chain_tail 8

proc db_inst {sta_inst} { $::block findInst [get_full_name $sta_inst] }
proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# scan flops by clock domain and offset group
proc domain_flops {clock} {
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [db_inst $register]
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}
set core_flops [domain_flops core_clk]
set ring_flops [domain_flops ring_clk]
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flop_count }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_flop_count} {
    error "scan stitch: [llength $core_flops] core and [llength $ring_flops] ring flops of $scan_flop_count scan flops"
}
proc offset_group {inst} {
    expr {[string match {*.u_pick.cand_*} [string map {\\ {}} [$inst getName]]] ? "cand" : "nominal"}
}

# a serpentine through the placed flops, in bands across the strip
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {int($y / $::band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# equal strips from west to east, each chain one strip; the offset group runs
# in one piece inside the chain, so both ends stay at nominal latency as the
# port registers must
proc split_chains {flops count} {
    set by_x [lmap item [lsort -real -index 0 [lmap inst $flops { list [lindex [location $inst] 0] $inst }]] { lindex $item 1 }]
    set chains {}
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $by_x $first $last]
        set members {nominal {} cand {}}
        foreach inst $strip {
            dict lappend members [offset_group $inst] $inst
        }
        set nominal [serpentine [dict get $members nominal]]
        set tail [expr {min($::chain_tail, [llength $nominal] / 2)}]
        lappend chains [concat [lrange $nominal 0 end-$tail] [serpentine [dict get $members cand]] \
            [lrange $nominal end-[expr {$tail - 1}] end]]
    }
    return $chains
}

# a synchronizer's first stage loads, through buffers at most, from a flop
# of the other clock or from a reset pin
foreach inst $core_flops { set domain([$inst getName]) core_clk }
foreach inst $ring_flops { set domain([$inst getName]) ring_clk }
proc first_stage {inst} {
    if {[string match *sync_first* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getName] in {core_rst_n ring_rst_n}} { return 1 }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        set name [$driver getName]
        if {[info exists ::domain($name)]} {
            return [expr {$::domain($name) ne $::domain([$inst getName])}]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# the scan output's tie-off goes
proc free_output {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
            $pin disconnect
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
                set tie [[lindex [$input getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
            }
        }
    }
    return $net
}

proc stitch {chain index} {
    set count [llength $chain]
    if {[first_stage [lindex $chain end]]} {
        for {set at [expr {$count - 2}]} {$at >= 0 && [first_stage [lindex $chain $at]]} {incr at -1} {}
        if {$at < 0} { error "scan stitch: chain $index holds only first stages" }
        set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
    }
    set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [output_net $inst]
    }
    # the chain's output port reads 0 outside shift, as in the RTL, and is
    # driven by a buffer of its own, as every port that switches must be
    set out_net [free_output "scan_out\[$index\]"]
    set gate [odb::dbInst_create $::block [$::db findMaster $::scan_out_gate] "scan_out_gate_$index"]
    set gated [odb::dbNet_create $::block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$::block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $chain end]] x y
    foreach inst [list $gate $buffer] {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    foreach inst $chain {
        puts $::chain_list "$index [string map {\\ {}} [$inst getName]]"
    }
    set groups [lmap inst $chain { offset_group $inst }]
    puts [format "scan stitch: chain %2d, %5d flops, %d cand, ends at %s" $index $count \
        [llength [lsearch -all $groups cand]] [[lindex $chain end] getName]]
}

# the stitched order for the scan check, a line per flop after its chain's
# index, with the names unescaped
set chain_list [open $build_dir/scan_chains.txt w]
set index 0
foreach chain [split_chains $core_flops $scan_chains_core] {
    stitch $chain $index
    incr index
}
foreach chain [split_chains $ring_flops $scan_chains_ring] {
    stitch $chain $index
    incr index
}
close $chain_list
