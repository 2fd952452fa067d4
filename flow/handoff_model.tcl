source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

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

# mean clock arrival at the registers in shift, for the scan port budgets
if {[info exists ::env(SHIFT_SDC_FILE)]} {
    read_sdc $::env(SHIFT_SDC_FILE)
    read_spef $::env(SPEF_FILE)
    set file [open $handoff_dir/clocks_shift_$corner.txt w]
    puts $file [format "%s shift scan_clk %.1f" $corner [mean_clock_arrival scan_clk]]
    close $file
    exit
}

read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib.part
file rename -force $handoff_dir/${top}_$corner.lib.part $handoff_dir/${top}_$corner.lib

# mean clock arrival at the registers, against which the port budgets count
set file [open $handoff_dir/clocks_func_$corner.txt w]
foreach clock {core_clk ring_clk} {
    puts $file [format "%s func %s %.1f" $corner $clock [mean_clock_arrival $clock]]
}
close $file
