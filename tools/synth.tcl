set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(BUILD_DIR)
set top $::env(TOP)

set_thread_count $::env(THREADS)

# standard cells at SS, LVT first for the units
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# macros last, typical views only
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# the platform's congestion bars, plus every cell without a scan twin; the
# scan flops and clock gates come from the layout scripts and the RTL only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers pair by name with the RTL for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_options {}
foreach folder $::env(RTL_INCLUDES) {
    lappend include_options -include $folder
}
read_rtl -top $top -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$include_options $::env(RTL_FILES)

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(EFFORT)

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
