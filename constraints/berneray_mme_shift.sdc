# ============================================================================
# berneray_mme_shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
# The tester drives both clock ports at 25 MHz in phase, so they are timed
# together like the functional clocks.
create_clock -name clk        -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name s_axi_aclk -period 40.0 -waveform {0 20.0} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- variation and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Data edges stay well inside the slow corner's delay tables, whose last
# step runs from 1.263 to 2.507 ns, because the flow has no crosstalk
# analysis and slow edges are where a coupling delay would hide.
set_max_transition 1.00 [current_design]

# ---------------------------------------------------------------- test controls
# scan shift on
set_case_analysis 1 [get_ports scan_en]

# test mode on, which takes both resets straight from their ports
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts, because an asserted
# reset would clear the chains.
set_case_analysis 1 [get_ports {rst_n s_axi_aresetn}]

# ---------------------------------------------------------------- ports by interface
set core_inputs  [get_ports {vec_data[*] vec_channel[*] vec_word[*] vec_exponent[*] vec_valid res_ready
                             rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {vec_ready res_data[*] res_valid scan_out[*]}]

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready s_axi_aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_inputs $axi_inputs]

set_load 0.010 $core_outputs
set_load 0.020 $axi_outputs

# ---------------------------------------------------------------- clk interfaces
set core_clock [at_mean_arrival clk]

# tester ports, 10 ns outside
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# ---------------------------------------------------------------- s_axi_aclk interfaces
set axi_clock [at_mean_arrival s_axi_aclk]

set_input_delay  {*}$axi_clock -max 10.0 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0  $axi_inputs
set_output_delay {*}$axi_clock -max 10.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0  $axi_outputs
