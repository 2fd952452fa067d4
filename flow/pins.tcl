# Every signal pin gets its place from the pin plan of the specification
# (Floorplan, Pins), so the chip sees the same positions in every build.
# Pins are placed after the grid, because the south windows lie between
# the M5 straps.
set pin_depth 0.084
set pin_width 0.024

# port groups
proc bus {name} {
    set bits {}
    foreach port [get_ports -quiet ${name}\[*\]] {
        set port_name [get_full_name $port]
        regexp {\[(\d+)\]$} $port_name -> bit
        lappend bits [list $bit $port_name]
    }
    if {![llength $bits]} { error "pins: no bus $name" }
    set bits [lsort -integer -index 0 $bits]
    if {[lindex $bits end 0] != [llength $bits] - 1} { error "pins: bus $name has a gap" }
    lmap item $bits { lindex $item 1 }
}
proc single {name} {
    if {![llength [get_ports -quiet $name]]} { error "pins: no port $name" }
    return [list $name]
}
proc group {args} {
    set names {}
    foreach item $args {
        lassign $item kind name
        lappend names {*}[$kind $name]
    }
    return $names
}
foreach port {0 1} {
    set east_group($port) [group "bus east${port}_desc" "single east${port}_valid" "single east${port}_stall"]
    set west_group($port) [group "bus west${port}_blocks_sent" "bus west${port}_event" "single west${port}_event_valid"]
}
# south groups from west to east, by their window's place from the clock window
set south_groups [list \
    -3 [group "bus scan_in"] \
    -2 [group "bus scan_out"] \
    -1 [group "single test_mode" "single scan_en"] \
    1 [group "single core_rst_n" "single ring_rst_n"] \
    2 [group "bus ring_in_data" "single ring_in_strobe"] \
    3 [group "bus ring_out_data" "single ring_out_strobe"]]
set clock_group [list core_clk scan_clk ring_clk]

# tracks of the pin layers, in database units
set horizontal_layer [$tech findLayer $pin_layer_horizontal]
set vertical_layer [$tech findLayer $pin_layer_vertical]
set y_tracks [lsort -integer -unique [[$block findTrackGrid $horizontal_layer] getGridY]]
set x_tracks [lsort -integer -unique [[$block findTrackGrid $vertical_layer] getGridX]]
set die_box [$block getDieArea]

set placed {}
proc place_on {edge name track} {
    set depth $::pin_depth
    set half_depth [expr {$depth / 2}]
    set along [ord::dbu_to_microns $track]
    switch $edge {
        east {
            set location [list [expr {[ord::dbu_to_microns [$::die_box xMax]] - $half_depth}] $along]
            set layer $::pin_layer_horizontal
            set size [list $depth $::pin_width]
        }
        west {
            set location [list [expr {[ord::dbu_to_microns [$::die_box xMin]] + $half_depth}] $along]
            set layer $::pin_layer_horizontal
            set size [list $depth $::pin_width]
        }
        south {
            set location [list $along [expr {[ord::dbu_to_microns [$::die_box yMin]] + $half_depth}]]
            set layer $::pin_layer_vertical
            set size [list $::pin_width $depth]
        }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend ::placed $name
}
# a group from the track index first, every second track
proc place_run {edge names tracks first} {
    set index $first
    foreach name $names {
        if {$index < 0 || $index >= [llength $tracks]} { error "pins: $name runs off the $edge edge's tracks" }
        place_on $edge $name [lindex $tracks $index]
        incr index $::pin_track_step
    }
}
proc span {names} { expr {$::pin_track_step * ([llength $names] - 1)} }
proc nearest_track {tracks value} {
    set best 0
    set index 0
    foreach track $tracks {
        if {abs($track - $value) < abs([lindex $tracks $best] - $value)} { set best $index }
        incr index
    }
    return $best
}
proc first_track_at_or_above {tracks value} {
    set index 0
    foreach track $tracks {
        if {$track >= $value} { return $index }
        incr index
    }
    error "pins: no track at or above $value"
}

# east: each group beside its own skid pair, on the side away from the
# other port
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![regexp {^g_port\\?\[(\d+)\\?\]\..*u_skid_(low|high)\.u_macro$} [$inst getName] -> port]} continue
    set bounds [$inst getBBox]
    if {![info exists pair_bottom($port)]} {
        set pair_bottom($port) [$bounds yMin]
        set pair_top($port) [$bounds yMax]
    }
    set pair_bottom($port) [expr {min($pair_bottom($port), [$bounds yMin])}]
    set pair_top($port) [expr {max($pair_top($port), [$bounds yMax])}]
}
set die_middle_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
foreach port {0 1} {
    if {![info exists pair_top($port)]} { error "pins: no skid pair for port $port" }
    if {$pair_bottom($port) + $pair_top($port) > 2 * $die_middle_y} {
        set first [first_track_at_or_above $y_tracks [expr {$pair_top($port) + $halo}]]
    } else {
        set last [expr {[first_track_at_or_above $y_tracks [expr {$pair_bottom($port) - $halo + 1}]] - 1}]
        set first [expr {$last - [span $east_group($port)]}]
    }
    place_run east $east_group($port) $y_tracks $first
}

# west: both groups about the die's centre line, port 0 north
set middle [nearest_track $y_tracks $die_middle_y]
set half_gap [expr {$pin_group_gap / 2}]
place_run west $west_group(0) $y_tracks [expr {$middle + $half_gap}]
place_run west $west_group(1) $y_tracks [expr {$middle - $half_gap - [span $west_group(1)]}]

# south: windows of free M5 tracks between the strap pairs, over rows along
# the edge
set row_spans {}
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] != [$die_box yMin]} continue
    lappend row_spans [list [$bounds xMin] [$bounds xMax]]
}
# a pin keeps the 0.072 um that M5 needs beside a wide strap
set clearance [ord::microns_to_dbu [expr {0.072 + $pin_width / 2}]]
set edge_reach [ord::microns_to_dbu 0.5]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape getTechLayer] ne $vertical_layer || [$shape isVia]} continue
            if {[$shape yMin] > [$die_box yMin] + $edge_reach} continue
            lappend straps [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
        }
    }
}
if {![llength $straps]} { error "pins: no M5 straps at the south edge" }
set windows {}
set window {}
foreach track $x_tracks {
    set free 0
    foreach span $row_spans {
        if {$track - $clearance >= [lindex $span 0] && $track + $clearance <= [lindex $span 1]} { set free 1; break }
    }
    foreach strap $straps {
        if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} { set free 0; break }
    }
    if {$free} {
        lappend window $track
    } elseif {[llength $window]} {
        lappend windows $window
        set window {}
    }
}
if {[llength $window]} { lappend windows $window }

# the clock window is the one nearest the die's vertical centre line
set die_middle_x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
set clock_window -1
set index 0
foreach window $windows {
    set centre [expr {([lindex $window 0] + [lindex $window end]) / 2}]
    if {$clock_window < 0 || abs($centre - $die_middle_x) < $best_distance} {
        set clock_window $index
        set best_distance [expr {abs($centre - $die_middle_x)}]
    }
    incr index
}
if {$best_distance > [ord::microns_to_dbu 2.7]} {
    error "pins: the nearest south window lies [ord::dbu_to_microns $best_distance] um from the centre line; the floorplan must leave rows there"
}
proc window_tracks {offset} {
    set index [expr {$::clock_window + $offset}]
    if {$index < 0 || $index >= [llength $::windows]} { error "pins: no south window $offset from the clock window" }
    lindex $::windows $index
}
foreach {offset names} $south_groups {
    set tracks [window_tracks $offset]
    set first [expr {([llength $tracks] - 1 - [span $names]) / 2}]
    if {$first < 0} { error "pins: [llength $names] pins do not fit a south window of [llength $tracks] tracks" }
    place_run south $names $tracks $first
}
# the clocks, a group each, scan_clk at the window's centre
set tracks [window_tracks 0]
set centre [expr {([llength $tracks] - 1) / 2}]
foreach name $clock_group offset [list -$pin_group_gap 0 $pin_group_gap] {
    place_run south [list $name] $tracks [expr {$centre + $offset}]
}
puts [format "pins: clock window %.3f to %.3f um, %d south windows" [ord::dbu_to_microns [lindex $tracks 0]] \
    [ord::dbu_to_microns [lindex $tracks end]] [llength $windows]]

# none left to free placement
set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getName] ni $placed} { lappend missing [$port getName] }
}
if {[llength $missing]} { error "pins: no place in the plan for [join $missing {, }]" }
puts "pins: [llength $placed] signal pins placed by the plan"
