source [file join [file dirname [info script]] config.tcl]
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# libraries: standard cells, LVT first for the units, macros last; the
# macros have one typical view, which serves both corners under the SDC's
# derate
proc read_cell_libraries {corner_name corner_option} {
    foreach flavour {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_name}_nldm_*.lib*]]
            read_liberty {*}$corner_option [lindex $files 0]
        }
    }
    foreach master $::macro_masters {
        read_liberty {*}$corner_option $::platform/lib/NLDM/$master.lib
    }
}
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_cell_libraries [dict get {slow SS fast FF} $corner] [list -corner $corner]
    }
} else {
    read_cell_libraries SS {}
}

# the platform's congestion bars, cells without a scan twin, and the scan
# flops and clock gates, which only the scan scripts and the RTL place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG*}

# design
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design $top
}

# the tree stages read the constraints with clocks propagated
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file

# wires: the platform's layer values, clock trees on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers need the tracks of a floorplan
if {[info exists ::env(START_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# Extraction for the timing of both corners. The kit has one set of rules,
# and after extract_parasitics alone a session with two corners times them
# on different parasitics, so the SPEF is written and read for each corner.
proc extract_corners {spef_file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef_file
    }
}
