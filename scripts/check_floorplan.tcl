# usage, from the repository's root, with the words in SCRIPT_ARGS:
#   SCRIPT_ARGS="build/bawku_tg/place.def [build/bawku_tg/synth.v]" \
#       openroad -no_splash -exit scripts/check_floorplan.tcl
# (make check-floorplan does this). The netlist defaults to synth.v beside
# the DEF. It exits 0 when every check passes and 1 otherwise. The bad
# floorplan in tests/cases/floorplan_bad must fail: make check-floorplan-bad.
# The pin plan must fail on a placed DEF with two bits of a bus exchanged
# by tests/cases/pins_bad/swap_pins.awk: make check-floorplan-pins-bad.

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

# pin plan: groups in order from south to north and from west to east
set pin_plan {
    east {
        {east1_desc[0:127] east1_valid east1_stall}
        {east0_desc[0:127] east0_valid east0_stall}
    }
    west {
        {west1_blocks_sent[0:95] west1_event[0:63] west1_event_valid}
        {west0_blocks_sent[0:95] west0_event[0:63] west0_event_valid}
    }
    south {
        {scan_in[0:15]} {scan_out[0:15]} {test_mode scan_en} {core_clk} {scan_clk} {ring_clk}
        {core_rst_n ring_rst_n} {ring_in_data[0:7] ring_in_strobe} {ring_out_data[0:7] ring_out_strobe}
    }
}
set clock_pins {core_clk scan_clk ring_clk}
# window of each south group, counted from the clock window
set south_windows {scan_in -3 scan_out -2 test_mode -1 core_clk 0 scan_clk 0 ring_clk 0 core_rst_n 1 ring_in_data 2 ring_out_data 3}
set pin_width 0.024
set pin_depth 0.084
set skid_clearance 1.0
set centre_offset 5

set problems {}
proc dbu {value} { ord::microns_to_dbu $value }
set per_micron [expr {double([$block getDbUnitsPerMicron])}]
set die_dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# tracks of the pin layers
set tracks {}
set pitch {}
foreach layer_name [list $pin_layer_horizontal $pin_layer_vertical] {
    set layer [[$db getTech] findLayer $layer_name]
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    set coordinates {}
    if {$grid ne "NULL"} {
        set coordinates [lsort -integer -unique [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]]
    }
    if {[llength $coordinates] < 2} {
        lappend problems "no routing tracks on $layer_name"
        set coordinates {}
    }
    dict set tracks $layer_name $coordinates
    dict set pitch $layer_name [expr {[llength $coordinates] ? [lindex $coordinates 1] - [lindex $coordinates 0] : 0}]
}
set edge_layer [dict create east $pin_layer_horizontal west $pin_layer_horizontal south $pin_layer_vertical]

# every signal pin: edges it touches, layers, box
proc touched_edges {bounds} {
    lassign $::die_dbu left bottom right top
    lassign $bounds x1 y1 x2 y2
    set edges {}
    if {$x2 == $right} { lappend edges east }
    if {$x1 == $left} { lappend edges west }
    if {$y1 == $bottom} { lappend edges south }
    if {$y2 == $top} { lappend edges north }
    return $edges
}
set signal_pins [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    set bounds [$port getBBox]
    set bounds [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    dict set signal_pins [$port getName] [list [touched_edges $bounds] [lsort -unique $layers] $bounds]
}
proc centre_on {edge bounds} {
    lassign $bounds x1 y1 x2 y2
    expr {$edge eq "south" ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}
}

# groups with their pins
set groups {}
set planned {}
foreach {edge edge_groups} $pin_plan {
    foreach group $edge_groups {
        set members {}
        foreach item $group {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
                for {set bit $first} {$bit <= $last} {incr bit} { lappend members "$bus\[$bit\]" }
            } else {
                lappend members $item
            }
        }
        regexp {^\w+} [lindex $group 0] key
        lappend groups [list $edge $key $members]
        foreach member $members { dict set planned $member $edge }
    }
}

# edge, layer, size and track of each planned pin
set track_of [dict create]
dict for {name edge} $planned {
    if {![dict exists $signal_pins $name]} { lappend problems "$name is missing"; continue }
    lassign [dict get $signal_pins $name] edges layers bounds
    set layer [dict get $edge_layer $edge]
    if {$edge ni $edges} { lappend problems "$name is not on the $edge edge"; continue }
    if {$layers ne $layer} { lappend problems "$name is on [join $layers {, }], planned $layer"; continue }
    lassign $bounds x1 y1 x2 y2
    set along [um [expr {$edge eq "south" ? $x2 - $x1 : $y2 - $y1}]]
    set across [um [expr {$edge eq "south" ? $y2 - $y1 : $x2 - $x1}]]
    if {abs($along - $pin_width) > 0.0005 || abs($across - $pin_depth) > 0.0005} {
        lappend problems "$name is $along by $across um, planned $pin_width by $pin_depth"
    }
    set centre [centre_on $edge $bounds]
    set index [expr {$centre == int($centre) ? [lsearch -exact -integer -sorted [dict get $tracks $layer] [expr {int($centre)}]] : -1}]
    if {$index < 0} { lappend problems "$name at [expr {$centre / $per_micron}] um is off the $layer tracks"; continue }
    dict set track_of $name $index
}
dict for {name pin} $signal_pins {
    if {"north" in [lindex $pin 0]} { lappend problems "$name is on the north edge" }
    if {![dict exists $planned $name]} { lappend problems "$name is not in the pin plan" }
}

# runs: every second track in table order, nothing else inside
proc along {tracks edge} {
    set words [expr {$edge eq "south" ? {east west} : {north south}}]
    if {$tracks >= 0} { return "$tracks tracks [lindex $words 0]" }
    return "[expr {-$tracks}] tracks [lindex $words 1]"
}
foreach group $groups {
    lassign $group edge key members
    set previous ""
    foreach name $members {
        if {![dict exists $track_of $name]} { set previous ""; continue }
        if {$previous ne ""} {
            set step [expr {[dict get $track_of $name] - [dict get $track_of $previous]}]
            if {$step != $pin_track_step} {
                lappend problems "$name stands [along $step $edge] of $previous, planned [along $pin_track_step $edge]"
            }
        }
        set previous $name
    }
    set centres [lmap name $members { expr {[dict exists $track_of $name] ? [centre_on $edge [lindex [dict get $signal_pins $name] 2]] : [continue]} }]
    if {![llength $centres]} continue
    set low [tcl::mathfunc::min {*}$centres]
    set high [tcl::mathfunc::max {*}$centres]
    dict for {name pin} $signal_pins {
        if {$edge ni [lindex $pin 0] || $name in $members} continue
        set centre [centre_on $edge [lindex $pin 2]]
        if {$centre >= $low && $centre <= $high} { lappend problems "$name stands inside the run of group $key" }
    }
}

# gaps between neighbouring groups
set previous ""
foreach group $groups {
    lassign $group edge key members
    if {$previous ne "" && [lindex $previous 0] eq $edge} {
        set end [lindex $previous 2 end]
        set start [lindex $members 0]
        if {[dict exists $track_of $end] && [dict exists $track_of $start]} {
            set gap [expr {[dict get $track_of $start] - [dict get $track_of $end]}]
            if {$gap < $pin_group_gap} {
                lappend problems "group $key starts [along $gap $edge] of group [lindex $previous 1], planned at least [along $pin_group_gap $edge]"
            }
        }
    }
    set previous $group
}

# free tracks beside each clock pin
foreach clock $clock_pins {
    if {![dict exists $track_of $clock]} continue
    set edge [dict get $planned $clock]
    set step [dict get $pitch [dict get $edge_layer $edge]]
    set centre [centre_on $edge [lindex [dict get $signal_pins $clock] 2]]
    dict for {name pin} $signal_pins {
        if {$name eq $clock || $edge ni [lindex $pin 0]} continue
        set distance [expr {abs([centre_on $edge [lindex $pin 2]] - $centre) / double($step)}]
        if {$distance < $clock_pin_free_tracks + 1 - 1e-6} {
            lappend problems "$name stands [format %g $distance] tracks from $clock, planned at least $clock_pin_free_tracks free tracks on each side"
        }
    }
}

# south groups inside the windows between the M5 strap pairs; a strap that
# ends within one row of the edge counts, because no row lies between its
# end and the pins
lassign $die_dbu die_x1 die_y1 die_x2 die_y2
set south_rows {}
set row_height 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] != $die_y1} continue
    lappend south_rows [list [$bounds xMin] [$bounds xMax]]
    set row_height [[$row getSite] getHeight]
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $pin_layer_vertical} continue
            if {[$shape yMin] <= $die_y1 + $row_height && [$shape yMax] > $die_y1} {
                lappend straps [list [$shape xMin] [$shape xMax]]
            }
        }
    }
}
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}
set straps [merge_spans $straps]
set step [dict get $pitch $pin_layer_vertical]
set windows {}
foreach strap [lrange $straps 0 end-1] next [lrange $straps 1 end] {
    if {[lindex $next 0] - [lindex $strap 1] >= [dbu $pin_width] + 2 * $step} {
        lappend windows [list [lindex $strap 1] [lindex $next 0]]
    }
}
proc window_text {window} { format "%.3f to %.3f um" [um [lindex $window 0]] [um [lindex $window 1]] }
set longest {}
foreach stretch [merge_spans $south_rows] {
    if {![llength $longest] || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $longest 1] - [lindex $longest 0]} { set longest $stretch }
}
set clock_window -1
set middle [expr {($die_x1 + $die_x2) / 2.0}]
for {set index 0} {$index < [llength $windows]} {incr index} {
    lassign [lindex $windows $index] low high
    if {![llength $longest] || $low < [lindex $longest 0] || $high > [lindex $longest 1]} continue
    set offset [expr {abs(($low + $high) / 2.0 - $middle)}]
    if {$clock_window < 0 || $offset < $best} { set clock_window $index; set best $offset }
}
if {![llength $straps]} { lappend problems "no $pin_layer_vertical supply strap reaches the south edge" }
if {$clock_window < 0} { lappend problems "no strap window within the longest stretch of rows on the south edge" }
foreach group $groups {
    lassign $group edge key members
    if {$edge ne "south"} continue
    set boxes [lmap name $members { expr {[dict exists $track_of $name] ? [lindex [dict get $signal_pins $name] 2] : [continue]} }]
    if {![llength $boxes]} continue
    set low [tcl::mathfunc::min {*}[lmap bounds $boxes { lindex $bounds 0 }]]
    set high [tcl::mathfunc::max {*}[lmap bounds $boxes { lindex $bounds 2 }]]
    set crossed 0
    foreach strap $straps {
        if {[lindex $strap 0] < $high && [lindex $strap 1] > $low} {
            lappend problems "group $key crosses the $pin_layer_vertical strap at [format %.3f [um [lindex $strap 0]]] um"
            set crossed 1
            break
        }
    }
    if {$crossed || $clock_window < 0} continue
    set found -1
    for {set index 0} {$index < [llength $windows]} {incr index} {
        lassign [lindex $windows $index] window_low window_high
        if {$low >= $window_low && $high <= $window_high} { set found $index }
    }
    set offset [dict get $south_windows $key]
    set wanted [expr {$clock_window + $offset}]
    set place [expr {$offset == 0 ? "the clock window" : "[expr {abs($offset)}] windows [expr {$offset < 0 ? "west" : "east"}] of the clock window"}]
    if {$found != $wanted} {
        set where [expr {$found < 0 ? "in no window" : "in the window at [window_text [lindex $windows $found]]"}]
        lappend problems "group $key lies $where, planned $place ([window_text [lindex $windows $clock_window]])"
    }
}
if {$clock_window >= 0 && [dict exists $track_of scan_clk]} {
    lassign [lindex $windows $clock_window] low high
    set offset [expr {abs([centre_on south [lindex [dict get $signal_pins scan_clk] 2]] - ($low + $high) / 2.0)}]
    if {$offset > $step / 2.0} {
        lappend problems "scan_clk stands [format %.3f [expr {$offset / $per_micron}]] um from the clock window's centre"
    }
}

# group ends: east groups 1 um clear of their port's skid pair, west groups
# the same number of tracks either side of the track nearest the centre line
set skid_pairs [dict create]
foreach inst $macros {
    if {![regexp {^g_port\[(\d+)\]\..*u_skid_} [plain [$inst getName]] -> port]} continue
    set bounds [$inst getBBox]
    if {[dict exists $skid_pairs $port]} {
        lassign [dict get $skid_pairs $port] low high
        dict set skid_pairs $port [list [expr {min($low, [$bounds yMin])}] [expr {max($high, [$bounds yMax])}]]
    } else {
        dict set skid_pairs $port [list [$bounds yMin] [$bounds yMax]]
    }
}
proc first_track_from {coordinates value} {
    set index [lsearch -bisect -integer $coordinates $value]
    expr {$index >= 0 && [lindex $coordinates $index] == $value ? $index : $index + 1}
}
set horizontal [dict get $tracks $pin_layer_horizontal]
set ends [dict create]
if {[llength $horizontal] > 1} {
    foreach port {0 1} {
        if {![dict exists $skid_pairs $port]} { lappend problems "no skid pair for port $port"; continue }
        lassign [dict get $skid_pairs $port] low high
        if {$port == 0} {
            set index [first_track_from $horizontal [expr {$high + [dbu $skid_clearance]}]]
            dict set ends east0_desc [list start $index "the first track $skid_clearance um above the port 0 skid pair"]
        } else {
            set index [lsearch -bisect -integer $horizontal [expr {$low - [dbu $skid_clearance]}]]
            dict set ends east1_desc [list end $index "the last track $skid_clearance um below the port 1 skid pair"]
        }
    }
    set centre_line [expr {($die_y1 + $die_y2) / 2.0}]
    set centre_track 0
    for {set index 1} {$index < [llength $horizontal]} {incr index} {
        if {abs([lindex $horizontal $index] - $centre_line) < abs([lindex $horizontal $centre_track] - $centre_line)} {
            set centre_track $index
        }
    }
    dict set ends west1_blocks_sent [list end [expr {$centre_track - $centre_offset}] "$centre_offset tracks below the centre line"]
    dict set ends west0_blocks_sent [list start [expr {$centre_track + $centre_offset}] "$centre_offset tracks above the centre line"]
}
proc track_text {coordinates index} {
    if {$index < 0 || $index >= [llength $coordinates]} { return "no track" }
    format "%.3f um" [um [lindex $coordinates $index]]
}
foreach group $groups {
    lassign $group edge key members
    if {![dict exists $ends $key]} continue
    lassign [dict get $ends $key] which wanted reference
    set name [expr {$which eq "start" ? [lindex $members 0] : [lindex $members end]}]
    if {![dict exists $track_of $name]} continue
    set index [dict get $track_of $name]
    if {$index != $wanted} {
        lappend problems "group $key ${which}s at [track_text $horizontal $index], planned [track_text $horizontal $wanted] ($reference)"
    }
}
verdict "pin plan ([dict size $planned] pins)" $problems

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
# routed signal nets, where the DEF has routing
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step ni $segments} continue
        set layer [[$decoder getLayer] getName]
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
