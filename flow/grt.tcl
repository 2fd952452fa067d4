# global routing, stopping on overflow
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
set report_name grt_unrepaired
source [file join [file dirname [info script]] report.tcl]

# Every cell that a repair inserts is found by the names present before it,
# and the hold cells go to the stage's record for the cell report. Setup
# repair inserts hold cells of its own, which only their hold<n> names tell
# from its other buffers.
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}
proc inserted {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}
proc write_hold_record {stage names} {
    set record [open $::build_dir/hold_cells_$stage.txt w]
    foreach name $names { puts $record $name }
    close $record
}

# repairs on the global routes' wires, rerouted incrementally
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10 -case_ports
set before_setup [instance_names]
repair_timing -setup -copy_registers off -skip_gate_cloning -skip_buffer_removal
set setup_hold_cells [lsearch -all -inline -regexp [inserted $before_setup] {^hold\d+$}]
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin -copy_registers off
write_hold_record grt [concat $setup_hold_cells [inserted $before_hold]]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repaired.rpt

# antenna diodes on the global routes, then the guides again
repair_antennas -ratio_margin 30
check_placement
global_connect
estimate_parasitics -global_routing
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide
