# global routing, stopping on overflow
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
set report_name grt_unrepaired
source [file join [file dirname [info script]] report.tcl]

# repairs on the global routes' wires, rerouted incrementally
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10 -case_ports
repair_timing -setup -copy_registers off -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -copy_registers off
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
