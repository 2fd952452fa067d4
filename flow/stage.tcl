set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

switch $::env(STAGE) {
    floorplan {
        source $flow_dir/floorplan.tcl
        source $flow_dir/pdn.tcl
        source $flow_dir/scan_swap.tcl
        write_db $build_dir/2_floorplan.odb
        write_def $build_dir/2_floorplan.def
    }
    place {
        source $flow_dir/place.tcl
        set report_name place
        source $flow_dir/report.tcl
    }
}
