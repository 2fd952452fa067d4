# port budgets count from the registers' mean arrival, which the SDC reads
# from the built tree
read_sdc $sdc_file
estimate_parasitics -placement
set report_name cts_unrepaired
source [file join [file dirname [info script]] report.tcl]

# hold cells: the platform bars the delay cells with the other *xp* cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# setup at SS, then hold at both corners, registers never copied; from the
# tree on no buffer is removed, since the functional timing sees no use in
# the port buffers and shift hold cells of the scan paths
repair_timing -setup -copy_registers off -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -copy_registers off
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_db $build_dir/4_1_cts_func.odb
