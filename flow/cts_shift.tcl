# In shift, scan_clk drives both trees, so the crossings between the core
# and ring domains are timed for hold on one clock; they get their hold
# cells here, from the shift constraints alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# scan_en is left free here: held at 1, it stops the rising edge at every
# clock gate in this timer, and the registers behind the gates would get no
# hold repair in shift
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin -copy_registers off
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
