source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} { error "handoff_model: MODE is func or shift, not $mode" }

# The kit at this corner alone: with several corners loaded, every view got
# the slow corner's clock to output. The macros' one typical view serves
# each corner under the constraints' derate.
foreach flavour {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1

read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# timing view
if {[info exists ::env(VIEW_FILE)]} {
    set view $::env(VIEW_FILE)
    write_timing_model -library_name [file rootname [file tail $view]] -cell_name $top $view.part
    file rename -force $view.part $view
}

# mean clock arrival at the registers, against which the port budgets count
set file [open $handoff_dir/clocks_${mode}_$corner.txt.part w]
foreach clock [dict get {func {core_clk ring_clk} shift scan_clk} $mode] {
    puts $file [format "%s %s %s %.1f" $corner $mode $clock [mean_clock_arrival $clock]]
}
close $file
file rename -force $handoff_dir/clocks_${mode}_$corner.txt.part $handoff_dir/clocks_${mode}_$corner.txt
