set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

switch $::env(STAGE) {
    floorplan {
        source $flow_dir/floorplan.tcl
        source $flow_dir/pdn.tcl
        source $flow_dir/pins.tcl
        source $flow_dir/scan_swap.tcl
        write_db $build_dir/2_floorplan.odb
        write_def $build_dir/2_floorplan.def
    }
    place {
        source $flow_dir/place.tcl
        set report_name place
        source $flow_dir/report.tcl
    }
    cts {
        source $flow_dir/cts.tcl
        source $flow_dir/cts_repair.tcl
    }
    cts_shift {
        source $flow_dir/cts_shift.tcl
        set report_name cts
        source $flow_dir/report.tcl
    }
    grt {
        source $flow_dir/grt.tcl
        set report_name grt
        source $flow_dir/report.tcl
    }
    route {
        source $flow_dir/route.tcl
    }
    eco {
        source $flow_dir/eco.tcl
        set report_name eco
        source $flow_dir/report.tcl
    }
    eco_shift {
        source $flow_dir/eco_shift.tcl
    }
    final {
        source $flow_dir/final.tcl
        set report_name final
        source $flow_dir/report.tcl
    }
}
