set block [ord::get_db_block]
set eco_rounds 3

# A threshold swap keeps the footprint and the pins, so its wires stay;
# every other change of a cell's footprint or place reroutes its nets.
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
    list $cell [$inst getLocation] [$inst getOrient]
}

# hold cells: the platform bars the delay cells with the other *xp* cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Each round times the extracted routes, repairs slew, hold at both corners
# and then setup, and routes again the nets of new, resized or moved cells.
# The first round always repairs, since slew limits break on routed wires
# too; later rounds end when nothing misses, since rerouted nets can come
# out longer.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_corners $build_dir/5_3_eco.spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: round %d, setup %.1f ps, hold %.1f ps before repair" $round $setup $hold]
    if {$round == 1} {
        set report_name eco_unrepaired
        source [file join [file dirname [info script]] report.tcl]
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [footprint $inst]
    }
    if {$round > 1 && $setup >= 0 && $hold >= $hold_margin} break
    global_route -start_incremental
    repair_design -slew_margin 10 -case_ports
    repair_timing -hold -hold_margin $hold_margin -copy_registers off
    repair_timing -setup -setup_margin 5 -copy_registers off -skip_gate_cloning -skip_buffer_removal
    detailed_placement
    check_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round routes [dict size $touched] nets again"
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7
}
write_db $build_dir/5_3_eco.odb
