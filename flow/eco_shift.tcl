source [file join [file dirname [info script]] eco_procs.tcl]

# Shift hold on the routed wires, from the shift constraints with scan_en
# left free as in the tree step; the functional rounds before time the
# functional mode alone.
unset_case_analysis [get_ports scan_en]
extract_corners $build_dir/5_4_eco_shift.spef
set hold [sta::worst_slack -min]
puts [format "eco shift: hold %.1f ps before repair" $hold]
set hold_record [open $build_dir/hold_cells_eco_shift.txt w]
if {$hold < $hold_margin} {
    set before [footprints]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -copy_registers off
    detailed_placement
    check_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
    foreach name [inserted $before] { puts $hold_record $name }
    reroute_changes $before "eco shift:"
}
close $hold_record
write_db $build_dir/5_4_eco_shift.odb
