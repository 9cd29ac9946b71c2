source flow/config.tcl
set stage_input $build_dir/6_final.odb
source flow/open.tcl
set views_dir $build_dir/views

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views_dir/ttdbf.lef
write_verilog $views_dir/ttdbf.v

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ttdbf.spef.tmp
read_spef $views_dir/ttdbf.spef.tmp

# CONSTRAINTS
# The port budgets are written against the register nearest the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
write_sdc -no_timestamp $views_dir/ttdbf.sdc
file rename -force $views_dir/ttdbf.spef.tmp $views_dir/ttdbf.spef
