# port budgets count from the registers' mean arrival, which the SDC reads
# from the built tree
read_sdc $sdc_file
estimate_parasitics -placement
set report_name cts_unrepaired
source [file join [file dirname [info script]] report.tcl]

# hold cells: the platform bars the delay cells with the other *xp* cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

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

# setup at SS, then hold at both corners, registers never copied; from the
# tree on no buffer is removed, since the functional timing sees no use in
# the port buffers and shift hold cells of the scan paths
set before_setup [instance_names]
repair_timing -setup -copy_registers off -skip_gate_cloning -skip_buffer_removal
set setup_hold_cells [lsearch -all -inline -regexp [inserted $before_setup] {^hold\d+$}]
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin -copy_registers off
write_hold_record cts [concat $setup_hold_cells [inserted $before_hold]]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_db $build_dir/4_1_cts_func.odb
