# offset groups and their plans at SS; each FF plan is 0.55 of its SS plan
set offset_groups {
    cand {{*.u_pick.cand_*/CLK} 60.0}
    timer_read {{*.u_timer.*u_ram.u_macro/rclk} -60.0}
    state_read {{*.u_state.*u_ram_even.u_macro/rclk *.u_state.*u_ram_odd.u_macro/rclk} -60.0}
}
set corner_share {slow 1.0 fast 0.55}

# trim settings; the setup margin is that of the repair rounds, because
# they cannot be relied on to win back what a trim takes
set trim_tolerance 3.0
set trim_passes 3
set trim_setup_margin 5.0
set trim_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
    foreach flavour {SL L R} {
        lappend trim_cells ${size}_ASAP7_75t_$flavour
    }
}

# The arrival properties give the worst over both corners, so the late
# arrival of one corner is read from report_arrival, which matches a
# session of that corner alone.
proc late_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        error "eco offsets: no late arrival at [get_full_name $pin] at $corner"
    }
    return $arrival
}
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# group pins
set block [ord::get_db_block]
set group_of {}
dict for {group setting} $offset_groups {
    foreach pin [get_pins [lindex $setting 0]] {
        dict set group_of [get_full_name $pin] $group
    }
}

# nominal sinks: register and macro clock pins of the core tree outside the
# groups, below the clock mux through buffers, inverters and clock gates
set nominal_pins {}
set pending [list [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $group_of [get_full_name $pin]]} continue
        if {[$master isBlock] ? [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] : [get_property $pin is_register_clock]} {
            lappend nominal_pins $pin
        }
    }
}

# Each chain is found from its pins back through a macro pin's clock gate
# and the buffers that the tree step names *_offset, up to the tree net that
# it hangs on.
set chains {}
dict for {group setting} $offset_groups {
    foreach pin [get_pins [lindex $setting 0]] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        }
        set buffers {}
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} break
            set inst [$driver getInst]
            if {![string match *_offset* [$inst getName]]} break
            set buffers [linsert $buffers 0 [$inst getName]]
            set net [[$inst findITerm A] getNet]
        }
        if {![llength $buffers]} {
            error "eco offsets: [get_full_name $pin] of $group hangs on no offset chain"
        }
        set key [lindex $buffers end]
        if {![dict exists $chains $key]} {
            dict set chains $key [dict create group $group offset [lindex $setting 1] buffers $buffers pins {}]
        }
        dict set chains $key pins [linsert [dict get $chains $key pins] end $pin]
    }
}
foreach buffer [concat {*}[lmap chain [dict values $chains] { dict get $chain buffers }]] {
    unset_dont_touch [get_cells $buffer]
}

# A first buffer whose source net also drives the tree's own buffers keeps
# its footprint and changes only its threshold, because routing that net
# again moves the latency of every register below it.
dict for {key chain} $chains {
    set first [$block findInst [lindex [dict get $chain buffers] 0]]
    set trunk 0
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match *_offset* [$inst getName]]
            && [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} { set trunk 1 }
    }
    set cells {}
    foreach buffer [dict get $chain buffers] {
        regsub {_ASAP7_75t_(L|R|SL)$} [[[$block findInst $buffer] getMaster] getName] {} size
        if {$trunk && $buffer eq [$first getName]} {
            lappend cells [lsearch -all -inline -glob $trim_cells ${size}_*]
        } else {
            lappend cells $trim_cells
        }
    }
    dict set chains $key cells $cells
}

proc chain_errors {chain} {
    set errors {}
    foreach corner $::env(CORNERS) {
        set target [expr {[dict get $::nominal $corner] + [dict get $chain offset] * [dict get $::corner_share $corner]}]
        lappend errors [expr {[mean_arrival [dict get $chain pins] $corner] - $target}]
    }
    return $errors
}
proc chain_cost {chain} {
    tcl::mathfunc::max {*}[lmap error [chain_errors $chain] { expr {abs($error)} }]
}
# worst slew at the chain's pins, at the inputs of its later buffers and at
# the macro pins' clock gates
proc chain_slew {chain} {
    set loads [dict get $chain pins]
    foreach pin [dict get $chain pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend loads [get_pins [[$driver getInst] getName]/CLK]
        }
    }
    foreach buffer [lrange [dict get $chain buffers] 1 end] {
        lappend loads [get_pins $buffer/A]
    }
    tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]
}
# worst setup slack of the paths that the chain's sinks launch and capture
proc chain_slacks {chain} {
    set launch 1e9
    set capture 1e9
    foreach pin [dict get $chain pins] {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other is_register_clock]} continue
            set slack [get_property $other slack_max]
            if {![string is double -strict $slack]} continue
            if {[get_property $other direction] eq "output"} {
                set launch [expr {min($launch, $slack)}]
            } else {
                set capture [expr {min($capture, $slack)}]
            }
        }
    }
    list $launch $capture
}

# Each single change of a buffer's size or threshold is timed on its own,
# and the changes are then combined, one cell a buffer, by their summed
# effect at both corners: states on a half-picosecond grid keep the
# combination with the fewest changes. The chain takes the combination
# nearest its plan at both corners, each change counted as 0.2 ps off so
# that a close tie keeps the chain as built. A later chain takes setup
# slack from the paths that its sinks launch, an earlier one from those
# that they capture, so the move at SS is bounded by both down to the
# setup margin. The combination is undone if it raises the chain's slew
# above its limit, or times worse than the chain as it was.
proc trim_chain {key} {
    set chain [dict get $::chains $key]
    lassign [chain_errors $chain] slow_error fast_error
    lassign [chain_slacks $chain] launch capture
    set latest [expr {max(0.0, $launch - $::trim_setup_margin)}]
    set earliest [expr {min(0.0, $::trim_setup_margin - $capture)}]
    puts [format "eco offsets: %s, setup %.1f ps launched and %.1f ps captured, may move %+.1f to %+.1f ps" \
        $key $launch $capture $earliest $latest]
    set start [lmap buffer [dict get $chain buffers] { get_property [get_cells $buffer] ref_name }]
    set states [dict create 0,0 {0.0 0.0 0 {}}]
    foreach buffer [dict get $chain buffers] original $start cells [dict get $chain cells] {
        set inst [get_cells $buffer]
        set options [list [list $original 0.0 0.0]]
        foreach cell $cells {
            if {$cell eq $original} continue
            replace_cell $inst $cell
            if {[chain_slew $chain] > [dict get $chain slew_limit]} continue
            lassign [chain_errors $chain] slow fast
            lappend options [list $cell [expr {$slow - $slow_error}] [expr {$fast - $fast_error}]]
        }
        replace_cell $inst $original
        set next [dict create]
        dict for {grid state} $states {
            lassign $state slow fast count chosen
            foreach option $options {
                lassign $option cell slow_delta fast_delta
                set slow_sum [expr {$slow + $slow_delta}]
                set fast_sum [expr {$fast + $fast_delta}]
                set changes [expr {$count + ($cell ne $original)}]
                set grid [expr {round(2 * $slow_sum)}],[expr {round(2 * $fast_sum)}]
                if {[dict exists $next $grid] && [lindex [dict get $next $grid] 2] <= $changes} continue
                dict set next $grid [list $slow_sum $fast_sum $changes [linsert $chosen end $cell]]
            }
        }
        set states $next
    }
    set old_cost [chain_cost $chain]
    set best_cost $old_cost
    set best {}
    dict for {grid state} $states {
        lassign $state slow fast count chosen
        if {$slow > $latest || $slow < $earliest} continue
        set cost [expr {max(abs($slow_error + $slow), abs($fast_error + $fast)) + 0.2 * $count}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $chosen
        }
    }
    if {![llength $best]} { return 0 }

    foreach buffer [dict get $chain buffers] cell $best {
        replace_cell [get_cells $buffer] $cell
    }
    set floor [expr {min($::trim_setup_margin, $launch, $capture) - 1.0}]
    if {[chain_slew $chain] > [dict get $chain slew_limit] || [chain_cost $chain] >= $old_cost
        || [tcl::mathfunc::min {*}[chain_slacks $chain]] < $floor} {
        foreach buffer [dict get $chain buffers] cell $start {
            replace_cell [get_cells $buffer] $cell
        }
        puts "eco offsets: $key left as it was, the combined changes miss on slew, setup or offset"
        return 0
    }
    set changes 0
    foreach buffer [dict get $chain buffers] from $start to $best {
        if {$from eq $to} continue
        puts "eco offsets: $buffer from $from to $to"
        incr changes
    }
    return $changes
}

# Each pass measures the chains on the extracted routes, trims those off by
# more than the trim tolerance and routes the changed nets again.
set settled {}
for {set pass 1} {1} {incr pass} {
    extract_corners $build_dir/5_3_eco.spef
    set nominal {}
    foreach corner $::env(CORNERS) {
        dict set nominal $corner [mean_arrival $nominal_pins $corner]
    }
    set line [format "eco: offsets pass %d, nominal %s ps" $pass \
        [join [lmap corner $::env(CORNERS) { format %.1f [dict get $nominal $corner] }] /]]
    dict for {group setting} $offset_groups {
        set pins [get_pins [lindex $setting 0]]
        append line [format ", %s %s" $group [join [lmap corner $::env(CORNERS) {
            format %+.1f [expr {[mean_arrival $pins $corner] - [dict get $nominal $corner]}]
        }] /]]
    }
    puts $line
    if {$pass == 1} {
        puts [format "eco: offsets before trim, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
        set sink_slew [tcl::mathfunc::max {*}[lmap pin [concat $nominal_pins [get_pins [dict keys $group_of]]] { get_property $pin slew_max }]]
        # no chain's slew may pass the worst clock-pin slew of the tree
        dict for {key chain} $chains {
            dict set chains $key slew_limit [expr {max($sink_slew, [chain_slew $chain])}]
        }
    }

    # a chain that found no better cells stays as it is
    set off {}
    dict for {key chain} $chains {
        set errors [chain_errors $chain]
        puts [format "eco offsets: pass %d, %-10s chain %s, %s ps from plan" $pass [dict get $chain group] $key \
            [join [lmap error $errors { format %+.1f $error }] /]]
        if {[chain_cost $chain] > $trim_tolerance && ![dict exists $settled $key]} { lappend off $key }
    }
    if {![llength $off] || $pass > $trim_passes} break

    set before [footprints]
    global_route -start_incremental
    set changes 0
    foreach key $off {
        set changed [trim_chain $key]
        if {!$changed} { dict set settled $key 1 }
        incr changes $changed
    }
    if {!$changes} {
        global_route -end_incremental
        break
    }
    detailed_placement
    check_placement
    reroute_changes $before "eco: offsets pass $pass, $changes cells changed,"
}
foreach buffer [concat {*}[lmap chain [dict values $chains] { dict get $chain buffers }]] {
    set_dont_touch [get_cells $buffer]
}
