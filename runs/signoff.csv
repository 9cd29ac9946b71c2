name,figure,value
ttdbf,bench_read_lanes,1
ttdbf,bench_reg_ack_wait_cycles,6
ttdbf,bench_sample_interval_cycles,512
ttdbf,cell_area_um2,1.25361e+06
ttdbf,core_area_um2,4.31613e+06
ttdbf,die_area_um2,4.41e+06
ttdbf,hold_slack_ns,-0.066059
ttdbf,period_ns,8.695
ttdbf,setup_slack_ns,-0.719761
ttdbf,synth_cells,117146
ttdbf,wire_length_um,4.35879e+06
