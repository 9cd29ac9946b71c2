source flow/config.tcl
set stage_input $build_dir/4_cts.odb
source flow/open.tcl
source flow/guides.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func

# GLOBAL ROUTING
# Heavier adjustments on Metal2 and Metal3 keep pin access free and shorten detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# DETAILED ROUTING
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_route.odb

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
