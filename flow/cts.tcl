source flow/config.tcl
set stage_input $build_dir/3_place.odb
source flow/open.tcl
source flow/guides.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at most eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
join_regions
detailed_placement

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_func

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
report_clock_skew
set fast [sta::find_scene fast]
puts "REPORT hold_wns_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow min]}]]"
puts "REPORT hold_wns_fast_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]"
