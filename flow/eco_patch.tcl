set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/eco_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set start_dir $::env(START_DIR)
set eco_tap_slack 30

# the start layout as it was signed off
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $start_dir/6_final.spef
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "eco patch: start setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# every routed net with its setup slack and its driver's place
set nets_file $build_dir/eco_nets.txt
set out [open $nets_file w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set slack [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_max]
        lassign [$inst getLocation] x y
    } elseif {[llength [$net getBTerms]] > 0} {
        set slack 1e6
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    } else {
        continue
    }
    if {$slack eq "INF"} { set slack 1e6 }
    puts $out [format "%s %.1f %.3f %.3f" [$net getName] $slack [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out

# the patch from the new synthesis
exec python3 scripts/eco_cones.py $start_dir/6_final.v $start_dir/synth.v $::env(NETLIST) $nets_file \
    $eco_tap_slack $platform/lib/NLDM $build_dir/eco_patch.tcl $build_dir/eco_cones.txt >@ stdout

# the patch's commands, recording every net whose pins change
set new_cells {}
set new_flops {}
set changed_nets {}
proc mark {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::changed_nets [$net getName] 1 }
}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_cell {name master} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::new_cells $cell
}
# registers are named as the netlist reader names them, with the brackets
# of their hierarchy escaped
proc eco_flop {name master siblings} {
    set flop [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend ::new_cells $flop
    dict set ::new_flops $name $siblings
}
proc eco_connect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    mark [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set target [$::block findNet $net]
    if {$target eq "NULL"} { error "eco patch: no net $net" }
    $iterm connect $target
    mark $target
}
set removed_cells {}
proc eco_remove {inst} {
    set cell [$::block findInst $inst]
    foreach iterm [$cell getITerms] {
        mark [$iterm getNet]
    }
    lappend ::removed_cells $inst
    odb::dbInst_destroy $cell
}

remove_fillers
global_route -start_incremental
source $build_dir/eco_patch.tcl
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset changed_nets $name
    }
}

# new cells go to the mean place of the placed cells on their nets, in
# rounds, so that a gate between new cells follows them
proc neighbours_place {cell} {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || ![$inst isPlaced]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$xs eq {}} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set unplaced $new_cells
for {set round 0} {$round < 20 && $unplaced ne {}} {incr round} {
    set later {}
    set places {}
    foreach cell $unplaced {
        set place [neighbours_place $cell]
        if {$place eq {}} { lappend later $cell } else { lappend places $cell $place }
    }
    foreach {cell place} $places {
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
    }
    set unplaced $later
}
if {$unplaced ne {}} { error "eco patch: [llength $unplaced] new cells have no placed neighbour" }

# A new register takes the clock leaf of its nearest sibling, a register of
# the layout on the same clock net in the new netlist, never one with a
# scheduled offset, and the sibling's scan enable.
proc distance {one two} {
    lassign [$one getLocation] x1 y1
    lassign [$two getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set chain_file $start_dir/scan_chains.txt
set chain_lines [split [string trim [read [set chains [open $chain_file]]]] "\n"]
close $chains
dict for {name siblings} $new_flops {
    set flop [$block findInst $name]
    set nearest {}
    foreach sibling $siblings {
        set inst [$block findInst $sibling]
        if {$inst eq "NULL"} { error "eco patch: no sibling $sibling" }
        if {$nearest eq {} || [distance $flop $inst] < [distance $flop $nearest]} { set nearest $inst }
    }
    set clock [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock
    mark $clock
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    mark [[$nearest findITerm SE] getNet]
    puts "eco patch: $name clocked by [$clock getName] beside [$nearest getName]"

    # into the chain after the nearest core flop without an offset whose
    # output feeds the next flop's SI directly, and whose next flop has no
    # offset either
    set after {}
    foreach line $chain_lines {
        lassign $line chain member
        if {$chain >= $scan_chains_core || [string match {*.u_pick.cand_*} $member]} continue
        set inst [$block findInst $member]
        set output [[$inst findITerm QN] getNet]
        set next {}
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
        }
        if {$next eq {} || [string match {*.u_pick.cand_*} [[$next getInst] getName]]} continue
        if {$after eq {} || [distance $flop $inst] < [distance $flop [lindex $after 0]]} {
            set after [list $inst $next $chain $member]
        }
    }
    lassign $after previous next chain member
    set link [[$previous findITerm QN] getNet]
    [$flop findITerm SI] connect $link
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    mark $link
    set at [lsearch -exact $chain_lines "$chain $member"]
    set chain_lines [linsert $chain_lines [expr {$at + 1}] "$chain [string map {\\ {}} $name]"]
    puts "eco patch: $name stitched into chain $chain after $member"
}
set chains [open $build_dir/scan_chains.txt w]
puts $chains [join $chain_lines "\n"]
close $chains
global_connect

# only the new cells move: every start cell is locked while they are legalized
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
foreach cell $new_cells {
    foreach iterm [$cell getITerms] { mark [$iterm getNet] }
}

# the changed nets are routed again, and any that the router must
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco patch: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $changed_nets] nets routed again"
global_route -end_incremental
set route_options [list -output_drc $build_dir/eco_patch_drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_options
}

# Timing is repaired only where the edit moved it: every start cell is kept
# as it is, so repair can only size the new cells and insert buffers, whose
# nets are then routed again.
extract_corners $build_dir/6_final.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco patch: setup %.1f ps, hold %.1f ps before repair" $setup $hold]
set hold_record [open $build_dir/hold_cells_eco_patch.txt w]
if {$setup < 0 || $hold < $hold_margin} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0} { $inst setDoNotTouch 1 }
    }
    set before [footprints]
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -copy_registers off
    foreach name [inserted $before] { puts $hold_record $name }
    repair_timing -setup -setup_margin 5 -copy_registers off -skip_gate_cloning -skip_buffer_removal
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
        $inst setDoNotTouch 0
    }
    reroute_changes $before "eco patch:"
    extract_corners $build_dir/6_final.spef
    puts [format "eco patch: setup %.1f ps, hold %.1f ps after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
}
close $hold_record

# records of the patch
set record [open $build_dir/eco_patch_cells.txt w]
foreach cell $new_cells { puts $record "added [$cell getName] [[$cell getMaster] getName]" }
foreach name $removed_cells { puts $record "removed $name" }
foreach name [lsort [dict keys $changed_nets]] { puts $record "net $name" }
close $record

# fillers, as the final stage places them
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL ${cell}_ASAP7_75t_R }]]
check_placement
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
extract_corners $build_dir/6_final.spef
puts [format "eco patch: setup %.1f ps, hold %.1f ps after the patch (start %.1f, %.1f)" \
    [sta::worst_slack -max] [sta::worst_slack -min] $start_setup $start_hold]
