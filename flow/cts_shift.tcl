# In shift, scan_clk drives both trees, so the crossings between the core
# and ring domains are timed for hold on one clock; they get their hold
# cells here, from the shift constraints alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $shift_hold_margin -copy_registers off

# the new hold cells time only in shift, and later repairs time the
# functional mode alone, so they are kept as placed; they are listed for
# the cell report
set kept 0
set record [open $build_dir/hold_cells_cts_shift.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    puts $record [$inst getName]
    incr kept
}
close $record
puts "shift hold: $kept cells added and kept"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
