source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_offsets.tcl]
set eco_rounds 3
set hold_record [open $build_dir/hold_cells_eco.txt w]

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
    if {$round > 1 && $setup >= 0 && $hold >= $hold_margin} break

    set before [footprints]
    global_route -start_incremental
    # the scan_en tree is constant under case analysis, and the timer gives a
    # constant net no slew to repair
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -case_ports
    set_case_analysis 0 [get_ports scan_en]
    set before_hold [footprints]
    repair_timing -hold -hold_margin $hold_margin -copy_registers off
    set hold_cells [inserted $before_hold]
    set before_setup [footprints]
    repair_timing -setup -setup_margin 5 -copy_registers off -skip_gate_cloning -skip_buffer_removal
    # setup repair inserts hold cells of its own, told from its other buffers
    # by their hold<n> names alone
    foreach name [concat $hold_cells [lsearch -all -inline -regexp [inserted $before_setup] {^hold\d+$}]] {
        puts $hold_record $name
    }
    detailed_placement
    check_placement
    reroute_changes $before "eco: round $round"
}
close $hold_record
write_db $build_dir/5_3_eco.odb
