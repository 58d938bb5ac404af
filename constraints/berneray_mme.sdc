# ============================================================================
# berneray_mme.sdc : functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 7.30 -waveform {0 3.65} [get_ports clk]

# The AXI clock comes from the same source as clk, divided by two outside the
# block with its rising edges on every second clk edge. Both clocks are timed
# together, so the crossings between them need no exception.
create_clock -name s_axi_aclk -period 14.60 -waveform {0 7.30} [get_ports s_axi_aclk]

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
# The flow exports FLOW_SCAN_FREE to read this file with scan_en and
# test_mode left free, so that repair also sees the shift and reset bypass
# paths. Every other reader gets the functional mode below.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # scan shift off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # reset synchronizers in use in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------- ports by interface
set vector_inputs  [get_ports {vec_data[*] vec_channel[*] vec_word[*] vec_exponent[*] vec_valid res_ready}]
set vector_outputs [get_ports {vec_ready res_data[*] res_valid}]

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set reset_inputs [get_ports {rst_n s_axi_aresetn}]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $vector_inputs $axi_inputs $test_inputs $reset_inputs]

set_load 0.010 [concat $vector_outputs $test_outputs]
set_load 0.020 $axi_outputs

# ---------------------------------------------------------------- clk interfaces
set core_clock [at_mean_arrival clk]

# vector input and result output, 2.9 ns outside at the abutting tracking block
set_input_delay  {*}$core_clock -max 2.9 $vector_inputs
set_input_delay  {*}$core_clock -min 0.0 $vector_inputs
set_output_delay {*}$core_clock -max 2.9 $vector_outputs
set_output_delay {*}$core_clock -min 0.0 $vector_outputs

# test ports
set_input_delay  {*}$core_clock -max 2.9 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 2.9 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# ---------------------------------------------------------------- s_axi_aclk interfaces
set axi_clock [at_mean_arrival s_axi_aclk]

# AXI4-Lite, 8.0 ns outside because the fabric is far
set_input_delay  {*}$axi_clock -max 8.0 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# ---------------------------------------------------------------- resets
set_input_delay {*}$core_clock -max 2.9 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_clock  -max 8.0 [get_ports s_axi_aresetn]
set_input_delay {*}$axi_clock  -min 0.0 [get_ports s_axi_aresetn]

# rst_n is asynchronous. It clears both stages of the core reset synchronizer
# at once and is released through them, so it is bounded to one clk period
# from the port, input delay included, instead of being timed to an edge.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]

# s_axi_aresetn likewise, bounded to one s_axi_aclk period.
set_max_delay 14.60 -ignore_clock_latency -from [get_ports s_axi_aresetn]

# Assertion has no hold requirement, because the synchronizers retime the
# release.
set_false_path -hold -from $reset_inputs
