name,figure,value
ttdbf,bench_read_lanes,1
ttdbf,bench_reg_ack_wait_cycles,6
ttdbf,bench_sample_interval_cycles,512
ttdbf,cell_area_um2,1.20595e+06
ttdbf,core_area_um2,4.31613e+06
ttdbf,die_area_um2,4.41e+06
ttdbf,excepted_endpoints,1202
ttdbf,exceptions,17
ttdbf,hold_slack_ns,0.067433
ttdbf,lane_cycles_per_sample,512
ttdbf,max_delays_ns,48.695
ttdbf,period_ns,8.695
ttdbf,power_mw,49.4862
ttdbf,setup_slack_ns,0.115879
ttdbf,synth_cells,112521
ttdbf,timed_endpoints,35881
ttdbf,wire_length_um,4.12451e+06
ttdbf_eco,bench_read_lanes,1
ttdbf_eco,bench_reg_ack_wait_cycles,6
ttdbf_eco,bench_sample_interval_cycles,512
ttdbf_eco,cell_area_um2,1.20599e+06
ttdbf_eco,core_area_um2,4.31613e+06
ttdbf_eco,die_area_um2,4.41e+06
ttdbf_eco,eco_changed_cells_pct,0.062111
ttdbf_eco,excepted_endpoints,1202
ttdbf_eco,exceptions,17
ttdbf_eco,hold_slack_ns,0.067433
ttdbf_eco,lane_cycles_per_sample,512
ttdbf_eco,max_delays_ns,48.695
ttdbf_eco,period_ns,8.695
ttdbf_eco,power_mw,49.4864
ttdbf_eco,setup_slack_ns,0.057524
ttdbf_eco,synth_cells,112521
ttdbf_eco,timed_endpoints,35881
ttdbf_eco,wire_length_um,4.12452e+06
ttdbf_lanes2,bench_read_lanes,2
ttdbf_lanes2,bench_reg_ack_wait_cycles,6
ttdbf_lanes2,bench_sample_interval_cycles,256
ttdbf_lanes2,cell_area_um2,1.69008e+06
ttdbf_lanes2,core_area_um2,4.96403e+06
ttdbf_lanes2,die_area_um2,5.0625e+06
ttdbf_lanes2,excepted_endpoints,1400
ttdbf_lanes2,exceptions,17
ttdbf_lanes2,hold_slack_ns,0.098365
ttdbf_lanes2,lane_cycles_per_sample,512
ttdbf_lanes2,max_delays_ns,48.695
ttdbf_lanes2,period_ns,8.695
ttdbf_lanes2,power_mw,99.9744
ttdbf_lanes2,setup_slack_ns,0.339317
ttdbf_lanes2,synth_cells,153196
ttdbf_lanes2,timed_endpoints,50702
ttdbf_lanes2,wire_length_um,5.96025e+06
