set block [ord::get_db_block]
# the first buffer of a chain is small, to load the tree net little; the
# others drive the wire and the pins
set first_offset_cell BUFx4_ASAP7_75t_SL
set offset_cell BUFx12f_ASAP7_75t_SL
set ring_delay_cell BUFx4_ASAP7_75t_L
set buffer_estimate 22.0
set wire_estimate 0.3
set repeater_span 40.0
set longest_chain 8
set offset_tolerance 6.0

# Macro clock pins leave the net while the tree is built, so that the tree
# builder puts no macro tree of its own under them; each is hung back on the
# register tree below at its planned latency. A gated pin is hung by its
# clock gate's input, and its latency is measured at the macro pin.
set macro_clock_pins {}
set macro_clock_sinks {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set driver [[$iterm getNet] getFirstOutput]
        set sink $iterm
        if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set sink [$gate findITerm CLK]
            lappend macro_gates [list $gate $iterm]
        }
        lappend macro_clock_pins $iterm
        lappend macro_clock_sinks $sink
        $sink disconnect
    }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held off the tree, [llength $macro_gates] of them behind a clock gate"

# Each gate stands at its macro: at the nearest point outside every macro's
# halo, straight out from its pin across the pin edge or along the pin
# channel to its mouth.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bounds [$inst getBBox]
    lappend macro_boxes [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] { ord::dbu_to_microns $value }]
}
proc outside_macros {x y} {
    set clearance [expr {$::macro_halo + 0.5}]
    lassign [ord::dbu_to_microns [[$::block getDieArea] xMax]] die_x
    set die_y [ord::dbu_to_microns [[$::block getDieArea] yMax]]
    if {$x < $clearance || $y < $clearance || $x > $die_x - $clearance || $y > $die_y - $clearance} { return 0 }
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} { return 0 }
    }
    return 1
}
foreach entry $macro_gates {
    lassign $entry gate pin
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set best {}
    set best_distance 1e12
    foreach {step_x step_y} {-0.5 0 0.5 0 0 -0.5 0 0.5} {
        for {set distance 0.5} {$distance < 80.0} {set distance [expr {$distance + 0.5}]} {
            set x [expr {$pin_x + $distance * $step_x / 0.5}]
            set y [expr {$pin_y + $distance * $step_y / 0.5}]
            if {[outside_macros $x $y]} break
        }
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
        }
    }
    lassign $best x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
}
detailed_placement
foreach entry $macro_gates {
    lassign $entry gate pin
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] gate_x gate_y
    lassign [$pin getAvgXY] found pin_x pin_y
    puts [format "clock tree: %s at its macro, %.1f um from %s" [$gate getName] \
        [ord::dbu_to_microns [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]] [[$pin getMTerm] getName]]
}

# registers and clock gates; gates are not copied, so every register and
# gate still pairs with the RTL
# SLVT buffers keep the nominal latency near 300 ps, so that the cand group
# stays under the insertion limit
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 24 -max_skew 30 -apply_ndr root_only -no_gate_clones
estimate_parasitics -placement

proc inst_of {object} {
    if {[catch {$object getName} name]} { set name [get_full_name $object] }
    $::block findInst $name
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc late_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [late_arrival $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}
proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# nominal latency: the mean over core_clk registers without an offset
set cand_pins {}
set nominal_pins {}
foreach register [all_registers -clock core_clk -cells] {
    set inst [$block findInst [get_full_name $register]]
    set clock_pin [$inst findITerm CLK]
    if {[string match {*.u_pick.cand_*} [get_full_name $register]]} {
        lappend cand_pins $clock_pin
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend nominal_pins $clock_pin
    }
}
set nominal [mean_arrival $nominal_pins]
puts [format "clock tree: nominal latency %.1f ps over %d registers, %d cand registers" $nominal [llength $nominal_pins] [llength $cand_pins]]

# the ungated nets of the core tree, from the clock mux down through buffers
set root_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set tree_nets {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend pending [[$inst findITerm Y] getNet]
    }
}

# a tree net's arrival at its driver, and the distance from its driver to a
# place
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return 0.0 }
    late_arrival $driver
}
proc net_distance {net x y} {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    ord::dbu_to_microns [expr {int(abs($driver_x - $x) + abs($driver_y - $y))}]
}
# a chain needs a buffer for every repeater_span of wire
proc chain_length {distance} {
    expr {max(1, int(ceil($distance / $::repeater_span)))}
}
proc choose_source {target x y skip least} {
    set best ""
    set best_cost 1e12
    foreach net $::tree_nets {
        if {[lsearch -exact $skip $net] >= 0} continue
        set distance [net_distance $net $x $y]
        set chain [expr {max($least, [chain_length $distance])}]
        set estimate [expr {[net_arrival $net] + $chain * $::buffer_estimate + $::wire_estimate * $distance}]
        set cost [expr {abs($estimate - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}
proc driver_location {net} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]
}

# The chain's buffers stand evenly from the source net's driver towards the
# pins, so that the wire from the tree loads a new buffer and not the tree
# above it, and no buffer drives more than a repeater span.
proc place_chain {buffers source x y} {
    lassign [driver_location $source] start_x start_y
    set end_x [ord::dbu_to_microns [expr {int($x)}]]
    set end_y [ord::dbu_to_microns [expr {int($y)}]]
    set count [llength $buffers]
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set inst [$::block findInst [lindex $buffers $index]]
        $inst setLocation [ord::microns_to_dbu [expr {$start_x + $share * ($end_x - $start_x)}]] \
            [ord::microns_to_dbu [expr {$start_y + $share * ($end_y - $start_y)}]]
    }
}
proc move_source {buffer net} {
    set input [[$::block findInst $buffer] findITerm A]
    $input disconnect
    $input connect $net
}
proc add_buffer {name buffers} {
    set output_net [[[$::block findInst [lindex $buffers end]] findITerm Y] getNet]
    set added [insert_buffer -buffer_cell $::offset_cell -net [$output_net getName] \
        -buffer_name ${name}_offset -net_name ${name}_clock]
    return [[inst_of $added] getName]
}

# A group's pins hang on a chain of offset buffers below one tree net. A
# result that is too early by a buffer or more gets another buffer in the
# chain; one off by less moves the chain to another source net, with the
# model corrected by the measured error. The best source seen is kept.
proc tune {name} {
    set group [dict get $::groups $name]
    dict with group {}
    lassign [centre $pins] x y
    set source [[[$::block findInst [lindex $buffers 0]] findITerm A] getNet]
    set tried [list $source]
    if {$offset >= 0} { lappend tried $::root_net }
    set correction 0.0
    set best_source $source
    set best_error 1e12
    for {set round 0} {$round < 12} {incr round} {
        place_chain $buffers $source $x $y
        estimate_parasitics -placement
        set error [expr {[mean_arrival $ends] - $target}]
        if {abs($error) < abs($best_error)} {
            set best_source $source
            set best_error $error
        }
        if {abs($error) <= $::offset_tolerance} break
        if {$error < -15.0 && [llength $buffers] < $::longest_chain} {
            lappend buffers [add_buffer $name $buffers]
            set best_error 1e12
            continue
        }
        set correction [expr {$correction + $error}]
        set source [choose_source [expr {$target - $correction}] $x $y $tried [llength $buffers]]
        lappend tried $source
        move_source [lindex $buffers 0] $source
        while {[llength $buffers] < [chain_length [net_distance $source $x $y]]} {
            lappend buffers [add_buffer $name $buffers]
        }
    }
    if {$source ne $best_source} {
        move_source [lindex $buffers 0] $best_source
        set source $best_source
        place_chain $buffers $source $x $y
        estimate_parasitics -placement
    }
    dict set ::groups $name buffers $buffers
    puts [format "clock tree: %-48s target %6.1f ps, reached %6.1f ps, %d buffer(s), source %s" \
        $name $target [mean_arrival $ends] [llength $buffers] [$source getName]]
}

# A new group: its pins on a chain below the tree net nearest in time, then
# tuned. Only the early groups may hang on the clock mux's own net, whose
# every load delays the whole tree.
set groups {}
proc hang {pins ends offset name} {
    set target [expr {$::nominal + $offset}]
    lassign [centre $pins] x y
    set source [choose_source $target $x $y [expr {$offset >= 0 ? [list $::root_net] : {}}] 1]
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $source
    }
    set pin_names [lmap iterm $pins { pin_name $iterm }]
    set first [insert_buffer -buffer_cell $::first_offset_cell -load_pins [get_pins $pin_names] \
        -buffer_name ${name}_offset -net_name ${name}_clock]
    set buffers [list [[inst_of $first] getName]]
    while {[llength $buffers] < [chain_length [net_distance $source $x $y]]} {
        lappend buffers [add_buffer $name $buffers]
    }
    dict set ::groups $name [dict create pins $pins ends $ends offset $offset target $target buffers $buffers]
    tune $name
}

# scheduled offsets at SS
set offset_plan {cand 60.0 timer_read -60.0 state_read -60.0}

# cand registers, a leaf net of their own in each bank
set cand_by_bank {}
foreach iterm $cand_pins {
    regexp {g_bank\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> bank
    dict lappend cand_by_bank $bank $iterm
}
dict for {bank pins} $cand_by_bank {
    hang $pins $pins [dict get $offset_plan cand] bank${bank}_cand
}

# macro clock pins: timer and QP-state read clocks early, the rest nominal
foreach iterm $macro_clock_pins sink $macro_clock_sinks {
    set inst_name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set group nominal
    if {$pin eq "rclk" && [string match {*.u_timer.*} $inst_name]} { set group timer_read }
    if {$pin eq "rclk" && [string match {*.u_state.*} $inst_name]} { set group state_read }
    set offset [expr {$group eq "nominal" ? 0.0 : [dict get $offset_plan $group]}]
    regsub -all {[^A-Za-z0-9]+} "${inst_name}_$pin" _ name
    hang [list $sink] [list $iterm] $offset [string trim $name _]
}

# ring_clk tree delayed to the core tree's nominal latency, so that in shift,
# where scan_clk drives both trees, registers of the two domains stay within
# the skew of one tree
set ring_pins {}
foreach register [all_registers -clock ring_clk -cells] {
    lappend ring_pins [[$block findInst [get_full_name $register]] findITerm CLK]
}
set ring_root [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]
set ring_buffers {}
while {[mean_arrival $ring_pins] < $nominal - 12.0 && [llength $ring_buffers] < 16} {
    lappend ring_buffers [insert_buffer -buffer_cell $ring_delay_cell -net [$ring_root getName] -buffer_name ring_tree_delay -net_name ring_tree_delay]
    estimate_parasitics -placement
}
foreach buffer $ring_buffers {
    set_dont_touch [get_cells [[inst_of $buffer] getName]]
}
puts [format "clock tree: ring_clk registers at %.1f ps after %d delay buffers" [mean_arrival $ring_pins] [llength $ring_buffers]]

# a leaf buffer whose registers have all joined a group drives nothing, and
# is removed
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    puts "clock tree: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        set tree_nets [lsearch -all -inline -not -exact $tree_nets $output]
        odb::dbNet_destroy $output
    }
}

# later groups load the nets of earlier ones, so every group is tuned once
# more against the nominal latency as it now stands
set nominal [mean_arrival $nominal_pins]
dict for {name group} $groups {
    dict set groups $name target [expr {$nominal + [dict get $group offset]}]
    tune $name
}
foreach buffer [concat {*}[lmap group [dict values $groups] { dict get $group buffers }]] {
    set_dont_touch [get_cells $buffer]
}
set insertion 0.0
foreach iterm [concat $nominal_pins $cand_pins $macro_clock_pins] {
    set insertion [expr {max($insertion, [late_arrival $iterm])}]
}
puts [format "clock tree: nominal latency %.1f ps, largest %.1f ps" $nominal $insertion]

detailed_placement
estimate_parasitics -placement
