# CLOCKS
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_dsp clk_reg}]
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
# Shift holds every flop on its scan input and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set dsp_arrival [at_mean_arrival clk_dsp]
set reg_arrival [at_mean_arrival clk_reg]

set dsp_inputs [get_ports {s_elem_tdata[*] s_elem_tid[*] s_elem_tvalid m_beam_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_outputs [get_ports {s_elem_tready m_beam_tdata[*] m_beam_tid[*] m_beam_tvalid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_arrival -max 16.0 $dsp_inputs
set_input_delay {*}$dsp_arrival -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_arrival -max 16.0 $dsp_outputs
set_output_delay {*}$dsp_arrival -min 0.0 $dsp_outputs

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_arrival -max 16.0 $reg_inputs
set_input_delay {*}$reg_arrival -min 0.0 $reg_inputs
set_output_delay {*}$reg_arrival -max 16.0 $reg_outputs
set_output_delay {*}$reg_arrival -min 0.0 $reg_outputs

# ASYNCHRONOUS RESETS
# With the synchronizers bypassed the reset ports reach every flop directly, and they stay released while a chain shifts,
# so one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_reg_n}]
# A raw reset port has no clock to hold against.
set_false_path -hold -from [get_ports {rst_dsp_n rst_reg_n}]

# CLOCK DOMAIN CROSSINGS
# The chains never mix the two clocks, and the functional crossings that remain are unrelated clocks as in func.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
