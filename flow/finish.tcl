source flow/config.tcl
set stage_input $build_dir/5_route.odb
source flow/open.tcl
set block [ord::get_db_block]

# FILL
# Only plain fill cells, because decap cells placed after routing can break spacing to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
