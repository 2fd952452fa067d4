# usage, from the repository's root, with the words in SCRIPT_ARGS:
#   SCRIPT_ARGS="build/bawku_tg/place.def [build/bawku_tg/synth.v]" \
#       openroad -no_splash -exit scripts/check_floorplan.tcl
# (make check-floorplan does this). The netlist defaults to synth.v beside
# the DEF. It exits 0 when every check passes and 1 otherwise. The bad
# floorplan in tests/cases/floorplan_bad must fail: make check-floorplan-bad.

source flow/config.tcl
set arguments [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
if {![llength $arguments]} { error "check_floorplan: name the placed DEF in SCRIPT_ARGS" }
set def_file [lindex $arguments 0]
set netlist_file [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : [file join [file dirname $def_file] synth.v]}]
set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] { puts "    $problem" }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc plain {name} { string map {\\ {}} $name }
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
lassign $die_box die_left die_bottom die_right die_top
set tolerance 0.05

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc box {object} {
    set bounds [expr {[string match *dbBox* $object] ? $object : [$object getBBox]}]
    list [um [$bounds xMin]] [um [$bounds yMin]] [um [$bounds xMax]] [um [$bounds yMax]]
}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

# starting utilization: synthesized cells and macros over the die
set synthesized 0.0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
        set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $netlist
set die_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
set start [expr {$synthesized / $die_area}]
set problems {}
if {abs($start - $utilization) > 0.02} {
    lappend problems [format "starting utilization %.1f%%, planned %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}
verdict "utilization at start ([format %.1f%% [expr {100 * $start}]])" $problems

# macros: orientation and edges
set problems {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { lappend problems "[plain [$inst getName]] is $orient" }
}
verdict "macro orientation R0 or MY" $problems

set problems {}
foreach inst $macros {
    set name [plain [$inst getName]]
    lassign [box $inst] x1 y1 x2 y2
    if {[string match {g_bank*} $name]} {
        if {$y2 < $die_top - $tolerance && $y1 > $die_bottom + $tolerance} {
            lappend problems "$name stands [format %.3f [expr {min($die_top - $y2, $y1 - $die_bottom)}]] um off the north and south edges"
        }
    } elseif {[string match {*u_skid_high*} $name]} {
        if {$x2 < $die_right - $tolerance} {
            lappend problems "$name stands [format %.3f [expr {$die_right - $x2}]] um off the east edge"
        }
    }
}
if {![llength $macros]} { lappend problems "no macros" }
verdict "macros flush with their edge" $problems

# keep-outs: no rows in a macro's halo or in a pin channel, a hard blockage
# over each channel and a soft one at its mouth
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [box [$blockage getBBox]] } else { lappend hard [box [$blockage getBBox]] }
}
set rows [lmap row [$block getRows] { box $row }]
set problems {}
foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    set halo [list [expr {$x1 - $macro_halo + 0.01}] [expr {$y1 - $macro_halo + 0.01}] \
        [expr {$x2 + $macro_halo - 0.01}] [expr {$y2 + $macro_halo - 0.01}]]
    foreach row $rows {
        if {[overlap $row $halo] > 0} { lappend problems "a row reaches into the halo of [plain [$inst getName]]"; break }
    }
}
set channels 0
foreach left $macros {
    if {[$left getOrient] ne "MY"} continue
    lassign [box $left] lx1 ly1 lx2 ly2
    set nearest ""
    foreach right $macros {
        if {[$right getOrient] ne "R0"} continue
        lassign [box $right] rx1 ry1 rx2 ry2
        if {$rx1 < $lx2 || min($ly2, $ry2) <= max($ly1, $ry1)} continue
        if {$nearest eq "" || $rx1 < [lindex [box $nearest] 0]} { set nearest $right }
    }
    if {$nearest eq ""} continue
    lassign [box $nearest] rx1 ry1 rx2 ry2
    set channel [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
    set width [expr {$rx1 - $lx2}]
    if {$width > 2 * $channel_most} continue
    incr channels
    set name "[plain [$left getName]] | [plain [$nearest getName]]"
    if {$width < $channel_least - $tolerance || $width > $channel_most + $tolerance} {
        lappend problems "channel $name is [format %.2f $width] um wide"
    }
    set channel_area [overlap $channel $channel]
    set covered 0.0
    foreach blocked $hard { set covered [expr {$covered + [overlap $blocked $channel]}] }
    if {$covered < 0.9 * $channel_area} { lappend problems "channel $name has no hard blockage" }
    foreach row $rows {
        if {[overlap $row $channel] > 0} { lappend problems "channel $name holds a row"; break }
    }
    lassign $channel cx1 cy1 cx2 cy2
    set mouths [list [list $cx1 [expr {$cy1 - 2 * $mouth_depth}] $cx2 $cy1] [list $cx1 $cy2 $cx2 [expr {$cy2 + 2 * $mouth_depth}]]]
    set found 0
    foreach blocked $soft {
        foreach mouth $mouths { if {[overlap $blocked $mouth] > 0} { set found 1 } }
    }
    if {!$found} { lappend problems "channel $name has no soft blockage at its mouth" }
}
if {!$channels} { lappend problems "no pin channel between MY and R0 macros" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [box $inst]
    foreach blocked $hard {
        if {[overlap $cell $blocked] > 1e-6} { lappend problems "[plain [$inst getName]] lies in a hard blockage"; break }
    }
}
verdict "keep-outs ($channels channels)" $problems

# pins by side
set problems {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        east* { set side east }
        west* { set side west }
        default { set side south }
    }
    lassign [box $port] x1 y1 x2 y2
    set on [dict create east [expr {abs($x2 - $die_right) < $tolerance}] west [expr {abs($x1 - $die_left) < $tolerance}] \
        south [expr {abs($y1 - $die_bottom) < $tolerance}]]
    if {![dict get $on $side]} { lappend problems "$name is not on the $side edge" }
}
verdict "pin sides" $problems

# port registers: every flop that an east or west port reaches through
# buffers and inverters alone lies in the strip along that port's edge
proc port_flops {port} {
    set flops {}
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set pending [list [$port getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach pin [$net getITerms] {
            if {$output != [$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
            }
        }
    }
    return $flops
}
set problems {}
set port_registers 0
foreach port [$block getBTerms] {
    set name [$port getName]
    switch -glob $name {
        east* { set side east }
        west* { set side west }
        default { continue }
    }
    foreach flop [port_flops $port] {
        incr port_registers
        lassign [box $flop] x1 y1 x2 y2
        set distance [expr {$side eq "east" ? $die_right - $x2 : $x1 - $die_left}]
        if {$distance > $port_strip + $tolerance} {
            lappend problems "[plain [$flop getName]] ($name) stands [format %.1f $distance] um off the $side edge"
        }
    }
}
if {!$port_registers} { lappend problems "no port registers found" }
verdict "port registers at their edges ($port_registers registers)" $problems

# signal layers M1 to M7, in the settings and at the pins
set problems {}
proc layer_number {name} { if {[regexp {^M(\d+)$} $name -> number]} { return $number } else { return 99 } }
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {[layer_number $low] < 1 || [layer_number $high] > 7} { lappend problems "$kind layers $range" }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[layer_number $layer] > 7} { lappend problems "[$port getName] has a pin on $layer" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[layer_number $layer] > 7} { lappend problems "[plain [$net getName]] is routed on $layer"; break }
    }
}
verdict "signal layers M1 to M7" $problems

# scan chains: count, clock domain of each flop, ends
# the clock ports behind a net, through buffers, inverters, clock gates and
# the clock muxes' AO22 cells
proc clock_ports {net} {
    if {[info exists ::clock_cache($net)]} { return $::clock_cache($net) }
    set found {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current in $seen} continue
        lappend seen $current
        foreach port [$current getBTerms] { lappend found [$port getName] }
        foreach pin [$current getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            switch -regexp [[$driver getMaster] getName] {
                {^ICG} { set inputs CLK }
                {^(BUF|HB|INV|CKINV)} { set inputs A }
                {^AO22} { set inputs {A1 B1} }
                default { set inputs {} }
            }
            foreach input $inputs {
                set source [[$driver findITerm $input] getNet]
                if {$source ne "NULL"} { lappend pending $source }
            }
        }
    }
    set ::clock_cache($net) [lsort -unique $found]
}
proc domain {flop} {
    set ports [clock_ports [[$flop findITerm CLK] getNet]]
    set functional [lmap port $ports { expr {$port in {core_clk ring_clk} ? $port : [continue]} }]
    if {[llength $functional] == 1} { return [lindex $functional 0] }
    return "none of core_clk and ring_clk"
}
# whether a net carries scan_en itself, through buffers and inverter pairs
proc carries_scan_enable {net} {
    set inversions 0
    while {1} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_en"} { return [expr {$inversions % 2 == 0}] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return 0 }
        if {[string match INV* [[$driver getMaster] getName]]} { incr inversions }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}
proc next_links {net} {
    set flops {}
    set outputs {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current in $seen} continue
        lappend seen $current
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend outputs [$port getName] }
        }
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            } elseif {[string match AND2* $master]} {
                # a chain's output gate passes the chain while scan_en is 1
                set other [$inst findITerm [expr {[[$pin getMTerm] getName] eq "A" ? "B" : "A"}]]
                if {[$other getNet] ne "NULL" && [carries_scan_enable [$other getNet]]} {
                    set out [$inst findITerm Y]
                    if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    list $flops $outputs
}
set problems {}
set chains 0
set stitched 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
for {set index 0} {$index < 64} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set chain {}
    set end ""
    while {$net ne "NULL"} {
        lassign [next_links $net] flops outputs
        if {[llength $outputs]} { set end [lindex $outputs 0]; break }
        if {[llength $flops] != 1} { break }
        set flop [lindex $flops 0]
        if {$flop in $chain} { lappend problems "chain $index loops at [plain [$flop getName]]"; break }
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]" || ![llength $chain]} {
        lappend problems "scan_in\[$index\] reaches no scan_out\[$index\] through scan flops"
        continue
    }
    incr chains
    incr stitched [llength $chain]
    set domains [lsort -unique [lmap flop $chain { domain $flop }]]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {core_clk ring_clk}} {
        lappend problems "chain $index spans [join $domains {, }]"
    }
    if {[string match *sync_first* [[lindex $chain end] getName]]} {
        lappend problems "chain $index ends on the synchronizer stage [plain [[lindex $chain end] getName]]"
    }
    dict incr chain_domains [lindex $domains 0]
}
set expected [expr {$scan_chains_core + $scan_chains_ring}]
if {$chains != $expected} { lappend problems "$chains chains, planned $expected" }
if {$stitched != $scan_flops} { lappend problems "$stitched of $scan_flops scan flops on the chains" }
if {[info exists chain_domains]} {
    if {![dict exists $chain_domains core_clk] || [dict get $chain_domains core_clk] != $scan_chains_core} {
        lappend problems "core_clk chains: [expr {[dict exists $chain_domains core_clk] ? [dict get $chain_domains core_clk] : 0}], planned $scan_chains_core"
    }
}
verdict "scan chains ($chains chains, $stitched flops)" $problems

if {$failures} {
    puts "floorplan check: $failures checks failed"
    exit 1
}
puts "floorplan check: all passed"
