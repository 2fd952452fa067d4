set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# macros by role, found from the instance names
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} {
        switch -regexp -- $name {
            {\.u_timer\..*u_ram\.u_macro$} { set role timer }
            {\.u_state\..*u_ram_even\.u_macro$} { set role state_even }
            {\.u_state\..*u_ram_odd\.u_macro$} { set role state_odd }
            {\.u_template\..*u_ram\.u_macro$} { set role template }
            default { error "floorplan: macro $name has no place in the plan" }
        }
        dict set banks $bank $role $inst
    } elseif {[regexp {^g_port\[(\d+)\]\.u_descriptor\..*u_skid_(low|high)\.u_macro$} $name -> port half]} {
        set skid($port,$half) $inst
    } elseif {[regexp {^g_port\[(\d+)\]\.u_congestion\..*u_cct_ram\.u_macro$} $name -> port]} {
        set cct($port) $inst
    } else {
        error "floorplan: macro $name has no place in the plan"
    }
}
set bank_count [dict size $banks]
set north_count [expr {($bank_count + 1) / 2}]
foreach port {0 1} {
    foreach item [list skid($port,low) skid($port,high) cct($port)] {
        if {![info exists $item]} { error "floorplan: no macro for $item" }
    }
}
dict for {bank roles} $banks {
    if {[dict size $roles] != 4} { error "floorplan: bank $bank has macros [dict keys $roles]" }
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline is that of release 1.2, which the chip's floorplan holds. It was
# sized from the synthesized area at the starting utilization and 1.6:1, and
# the utilization now follows from the area.
lassign $die_size die_width die_height

# a pin channel takes its width from the signal pins that face it
set vertical_tracks_per_micron [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr count }
    }
    return $count
}
proc channel_width {left right} {
    set pins [expr {[signal_pins $left] + [signal_pins $right]}]
    set width [expr {$pins / ($::vertical_tracks_per_micron * $::channel_track_share)}]
    snap_up [expr {min($::channel_most, max($::channel_least, $width))}] 0.048
}
proc pair_width {left right} {
    expr {[microns [[$left getMaster] getWidth]] + [channel_width $left $right] + [microns [[$right getMaster] getWidth]]}
}

set bank_width 0.0
dict for {bank roles} $banks {
    set width [expr {[pair_width [dict get $roles timer] [dict get $roles template]] \
        + [pair_width [dict get $roles state_even] [dict get $roles state_odd]]}]
    set bank_width [expr {max($bank_width, $width)}]
}
# room for snapping each of the four macros to the M5 pitch
set bank_width [expr {[snap_up $bank_width 0.048] + 4 * 0.048}]
set row_width [expr {$north_count * $bank_width}]
if {$row_width + 10.0 > $die_width} {
    error "floorplan: banks need [format %.1f $row_width] um of the [format %.1f $die_width] um edge"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# macro placement
# R0 has its pins on the left edge and MY on the right, so each pair is
# MY, channel, R0 and its two pin edges face each other
set channels {}
set mouths {}
# An R0 macro stands half an M5 pitch off the track grid. Its pin edge then
# falls between two M5 tracks, as an MY macro's does; with a track through
# every pin the router stacked the pins' vias on that one track and left
# hundreds of violations along the edge.
set pin_edge_shift 0.024
proc place {inst x y orient} {
    set x [snap $x 0.048]
    if {$orient eq "R0"} { set x [expr {$x + $::pin_edge_shift}] }
    set location [list $x [snap $y 0.048]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
proc place_pair {left right x north} {
    set left_width [microns [[$left getMaster] getWidth]]
    set right_width [microns [[$right getMaster] getWidth]]
    set left_x [snap_up $x 0.048]
    set right_x [expr {[snap_up [expr {$left_x + $left_width + [channel_width $left $right]}] 0.048] + $::pin_edge_shift}]
    set heights {}
    foreach inst [list $left $right] inst_x [list $left_x $right_x] orient {MY R0} {
        set height [microns [[$inst getMaster] getHeight]]
        set y [expr {$north ? $::die_height - $height : 0.0}]
        place $inst $inst_x $y $orient
        lappend heights $height
    }
    set shallow [tcl::mathfunc::min {*}$heights]
    set deep [tcl::mathfunc::max {*}$heights]
    if {$north} {
        lappend ::channels [list [expr {$left_x + $left_width}] [expr {$::die_height - $shallow}] $right_x $::die_height]
        lappend ::mouths [list [expr {$left_x + $left_width}] [expr {$::die_height - $deep - $::mouth_depth}] \
            $right_x [expr {$::die_height - $shallow}]]
    } else {
        lappend ::channels [list [expr {$left_x + $left_width}] 0.0 $right_x $shallow]
        lappend ::mouths [list [expr {$left_x + $left_width}] $shallow $right_x [expr {$deep + $::mouth_depth}]]
    }
    expr {$right_x + $right_width}
}

# macro pairs of each bank row, in bank order
set rows {north {} south {}}
dict for {bank roles} $banks {
    set side [expr {$bank < $north_count ? "north" : "south"}]
    dict lappend rows $side [list [dict get $roles timer] [dict get $roles template]] \
        [list [dict get $roles state_even] [dict get $roles state_odd]]
}

# A row that leaves room spreads its pairs with equal gaps, so that even a
# short row spans its edge and each bank's logic stays on its own side of the
# centre band. A full row is packed and centred, so the corner banks lie
# equally far from the arbiter.
dict for {side pairs} $rows {
    if {![llength $pairs]} continue
    set widths [lmap pair $pairs { pair_width {*}$pair }]
    set used [expr {[tcl::mathop::+ {*}$widths] + 2 * 0.048 * [llength $pairs]}]
    set gap [expr {($die_width - $used) / [llength $pairs]}]
    if {$gap < $channel_least} {
        set gap 0.0
        set x [expr {($die_width - $used) / 2}]
    } else {
        set x [expr {$gap / 2}]
    }
    foreach pair $pairs {
        set x [expr {[place_pair {*}$pair $x [expr {$side eq "north"}]] + $gap}]
    }
}

# skid pairs stacked on the east edge, port 0 above, each CCT at its pair's
# back facing the centre
set skid_height [microns [[$skid(0,low) getMaster] getHeight]]
set skid_y [expr {$die_height / 2 - $skid_height - $skid_gap / 2}]
foreach port {0 1} {
    set y [expr {$port == 0 ? $skid_y + $skid_height + $skid_gap : $skid_y}]
    set high_x [snap [expr {$die_width - [microns [[$skid($port,high) getMaster] getWidth]] - $pin_edge_shift}] 0.048]
    set x [snap [expr {$high_x - [channel_width $skid($port,low) $skid($port,high)] \
        - [microns [[$skid($port,low) getMaster] getWidth]]}] 0.048]
    place $skid($port,low) $x $y MY
    place $skid($port,high) $high_x $y R0
    set cct_width [microns [[$cct($port) getMaster] getWidth]]
    set cct_height [microns [[$cct($port) getMaster] getHeight]]
    place $cct($port) [expr {$x - $cct_width - 0.072}] [expr {$y + ($skid_height - $cct_height) / 2}] R0
}
proc edges {inst} {
    set bounds [$inst getBBox]
    list [microns [$bounds xMin]] [microns [$bounds yMin]] [microns [$bounds xMax]] [microns [$bounds yMax]]
}
lassign [edges $skid(1,low)] - skid_bottom channel_left -
lassign [edges $skid(0,high)] channel_right - - skid_top
lappend channels [list $channel_left $skid_bottom $channel_right $skid_top]
lappend mouths [list $channel_left [expr {$skid_bottom - $mouth_depth}] $channel_right $skid_bottom]
lappend mouths [list $channel_left $skid_top $channel_right [expr {$skid_top + $mouth_depth}]]

# the channels carry the macro pins' wires and get no rows; soft blockages
# at their mouths leave room for hold buffers only
proc cut_rows_over {x1 y1 x2 y2} {
    set box [odb::Rect [expr {[ord::microns_to_dbu $x1] + 1}] [expr {[ord::microns_to_dbu $y1] + 1}] \
        [expr {[ord::microns_to_dbu $x2] - 1}] [expr {[ord::microns_to_dbu $y2] - 1}]]
    foreach row [$::block getRows] {
        set bounds [$row getBBox]
        if {![$bounds overlaps $box]} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set name [$row getName]
        set sites_left [expr {([$box xMin] - $origin_x) / $step}]
        set right_x [expr {$origin_x + (([$box xMax] - $origin_x + $step - 1) / $step) * $step}]
        set sites_right [expr {([$bounds xMax] - $right_x) / $step}]
        odb::dbRow_destroy $row
        if {$sites_left > 0} {
            odb::dbRow_create $::block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites_left $step
        }
        if {$sites_right > 0} {
            odb::dbRow_create $::block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $sites_right $step
        }
    }
}
proc blockage {x1 y1 x2 y2 soft} {
    set box [odb::dbBlockage_create $::block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    if {$soft} { $box setSoft }
}
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    cut_rows_over [expr {$x1 - $macro_halo}] $y1 [expr {$x2 + $macro_halo}] $y2
    blockage $x1 $y1 $x2 $y2 0
}
foreach mouth $mouths {
    lassign $mouth x1 y1 x2 y2
    blockage [expr {$x1 - $macro_halo}] $y1 [expr {$x2 + $macro_halo}] $y2 1
}

# taps, with a halo kept free of rows round every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

set below_skids [expr {$skid_bottom - $macro_halo}]
set above_skids [expr {$skid_top + $macro_halo}]

# port registers: the flops that an east or west port reaches through
# buffers and inverters alone
proc port_flops {port} {
    set flops {}
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {$output != [$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master]} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set next [expr {$output ? [$inst findITerm A] : [$inst findITerm Y]}]
                if {[$next getNet] ne "NULL"} { lappend pending [$next getNet] }
            }
        }
    }
    return $flops
}

# Port registers are held to strips along their edges, since the placer
# otherwise pulls them towards their logic and leaves the wire to the pin
# in a path that has only the port budget.
set strips [dict create \
    east [list [list [expr {$die_width - $port_strip}] 0.0 $die_width $below_skids] \
        [list [expr {$die_width - $port_strip}] $above_skids $die_width $die_height]] \
    west [list [list 0.0 0.0 $port_strip $die_height]]]
dict for {side boxes} $strips {
    set region [odb::dbRegion_create $block ${side}_port_registers]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
            [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    }
    set group [odb::dbGroup_create $region ${side}_port_registers]
    set members 0
    foreach port [$block getBTerms] {
        if {![string match ${side}* [$port getName]]} continue
        foreach inst [port_flops $port] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts "floorplan: $members $side port registers in a [format %.1f $port_strip] um strip"
}
