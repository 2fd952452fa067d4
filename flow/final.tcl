# fillers only: decap cells placed after routing can break spacing to wires
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL ${cell}_ASAP7_75t_R }]]
check_placement
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# parasitics for the project's own reports; the database and DEF are
# written first, since extraction drops the router's patches
extract_corners $build_dir/6_final.spef
