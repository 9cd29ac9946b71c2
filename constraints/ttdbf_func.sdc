# CLOCKS
create_clock -name clk_dsp -period 8.695 [get_ports clk_dsp]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.261 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set dsp_arrival [at_mean_arrival clk_dsp]
set reg_arrival [at_mean_arrival clk_reg]

set elem_inputs [get_ports {s_elem_tdata[*] s_elem_tid[*] s_elem_tvalid}]
set_input_delay {*}$dsp_arrival -max 3.1 $elem_inputs
set_input_delay {*}$dsp_arrival -min 0.0 $elem_inputs
set_output_delay {*}$dsp_arrival -max 3.1 [get_ports s_elem_tready]
set_output_delay {*}$dsp_arrival -min 0.0 [get_ports s_elem_tready]

set beam_outputs [get_ports {m_beam_tdata[*] m_beam_tid[*] m_beam_tvalid}]
set_input_delay {*}$dsp_arrival -max 3.5 [get_ports m_beam_tready]
set_input_delay {*}$dsp_arrival -min 0.0 [get_ports m_beam_tready]
set_output_delay {*}$dsp_arrival -max 3.5 $beam_outputs
set_output_delay {*}$dsp_arrival -min 0.0 $beam_outputs

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 16.0 $reg_inputs
set_input_delay {*}$reg_arrival -min 0.0 $reg_inputs
set_output_delay {*}$reg_arrival -max 16.0 $reg_outputs
set_output_delay {*}$reg_arrival -min 0.0 $reg_outputs

# SCAN PORTS
# Scan data has no budget in func. scan_in only reaches the scan inputs behind the held multiplexers, and scan_out
# mirrors the last flop of its chain, which nothing samples in this mode. One clk_dsp period bounds both.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing outside samples scan data in func, so there is no hold to keep.
set_false_path -hold -from [get_ports {scan_in[*]}]

# ASYNCHRONOUS RESETS
# Both resets are asserted without a clock and released through a two-flop synchronizer in each domain, so the raw port
# only needs a bound that lets the release reach every first stage within one clk_dsp period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_reg_n}]
# A raw reset port has no clock to hold against.
set_false_path -hold -from [get_ports {rst_dsp_n rst_reg_n}]

# CLOCK DOMAIN CROSSINGS
# clk_dsp and clk_reg are unrelated. Every crossing goes through a synchronizer or is data held stable behind one, so it is
# bounded by the clk_dsp period to keep its skew inside one destination cycle.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
