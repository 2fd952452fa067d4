# detailed routing on M2 to M7, antennas repaired after each pass
set route_options [list -output_drc $build_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_options
}
write_db $build_dir/5_2_route.odb
