source [file join [file dirname [info script]] eco_procs.tcl]

# Shift hold on the routed wires, from the shift constraints as sign-off
# reads them; the functional rounds before time the functional mode alone.
extract_corners $build_dir/5_4_eco_shift.spef
set hold [sta::worst_slack -min]
puts [format "eco shift: hold %.1f ps before repair" $hold]
set hold_record [open $build_dir/hold_cells_eco_shift.txt w]
set repaired [expr {$hold < $hold_margin}]
if {$repaired} {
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

# Shift hold as the layout leaves this stage, for make check-shift-hold.
# The routes are extracted again only after the database is written, since
# extraction drops the router's patches.
if {$repaired} {
    extract_corners $build_dir/5_4_eco_shift.spef
}
set figure_record [open $build_dir/shift_hold_eco_shift.txt w]
set figures {}
foreach corner $::env(CORNERS) {
    set slack [sta::worst_slack -min -corner $corner]
    puts $figure_record [format "%s %.1f" $corner $slack]
    lappend figures [format "%s %.1f" $corner $slack]
}
close $figure_record
puts [format "eco shift: hold %.1f ps after repair (%s)" [sta::worst_slack -min] [join $figures {, }]]
