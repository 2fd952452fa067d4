source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# top supply layer, taken from the straps themselves
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets $net }
}
set top_layer ""
foreach net $supply_nets {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { set top_layer $layer }
        }
    }
}
if {$top_layer eq ""} { error "handoff_abstract: no supply straps" }

# supply pins: only the top layer's straps, where the chip's grid lands,
# cut to the outline; the lower layers' pins of the grid are dropped
set supply_lines {}
foreach net $supply_nets {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        set bterms [list $bterm]
    }
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            set x1 [expr {max([$box xMin], [$die xMin])}]
            set y1 [expr {max([$box yMin], [$die yMin])}]
            set x2 [expr {min([$box xMax], [$die xMax])}]
            set y2 [expr {min([$box yMax], [$die yMax])}]
            set bpin [odb::dbBPin_create [lindex $bterms 0]]
            odb::dbBox_create $bpin $top_layer $x1 $y1 $x2 $y2
            $bpin setPlacementStatus FIRM
            lappend straps [list $x1 $y1 $x2 $y2]
        }
    }
    if {![llength $straps]} { error "handoff_abstract: [$net getName] has no strap on [$top_layer getName]" }
    set centres [lsort -real [lmap strap $straps { expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0} }]]
    lappend supply_lines [format "%-18s %-6s %-4s %4d straps, %s um wide, centres %s" [$net getName] \
        [string tolower [$net getSigType]] [$top_layer getName] [llength $straps] \
        [microns [expr {[lindex $straps 0 2] - [lindex $straps 0 0]}]] [join [lmap x $centres { microns $x }] " "]]
}

write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.tool.lef

# signal pins by port and edge
set groups {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} [$bterm getName] {} port
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } else {
                set edge north
            }
            set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            dict lappend groups [list $edge $port [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]] $along
        }
    }
}
set pin_lines [list [format "%-6s %-18s %-6s %-5s %4s %9s %9s %7s  %s" edge port dir layer pins from to pitch "spans (um)"]]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
    set places [lsort -integer [dict get $groups $key]]
    set gaps {}
    set spans {}
    set start [lindex $places 0]
    set previous $start
    foreach place [lrange $places 1 end] {
        lappend gaps [expr {$place - $previous}]
        # a gap of more than 4 um starts a new span
        if {$place - $previous > 4 * $dbu} {
            lappend spans "[microns $start]-[microns $previous]"
            set start $place
        }
        set previous $place
    }
    lappend spans "[microns $start]-[microns $previous]"
    set pitch [expr {[llength $gaps] ? [microns [tcl::mathfunc::min {*}$gaps]] : "-"}]
    lappend pin_lines [format "%-6s %-18s %-6s %-5s %4d %9s %9s %7s  %s" {*}$key [llength $places] \
        [microns [lindex $places 0]] [microns [lindex $places end]] $pitch [join $spans " "]]
}
set file [open $handoff_dir/pins.txt w]
puts $file "outline [microns [$die dx]] x [microns [$die dy]] um, origin at the lower left corner"
puts $file "signal pins: centre along the edge, pitch the least distance between neighbours"
puts $file [join $pin_lines \n]
puts $file "\nsupply pins on the top supply layer:"
puts $file [join $supply_lines \n]
close $file

# netlist without fillers and taps: every cell that has no signal pin
set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
write_verilog $handoff_dir/$top.v
puts "handoff abstract: supply pins on [$top_layer getName], $physical physical-only cells left out of $top.v"
