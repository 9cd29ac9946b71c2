source flow/config.tcl
set stage_input $build_dir/3_place.odb
source flow/open.tcl

# A global route of the placed cells, for its overflow only. Nothing of it is kept.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# The router writes no report when nothing overflows, so an old report must not survive.
file delete -force $build_dir/3_place_congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/3_place_congestion.rpt
