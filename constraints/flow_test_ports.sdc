# ============================================================================
# flow_test_ports.sdc : flow-only budget of the test control ports
# ============================================================================

# The flow reads the functional constraints with scan_en and test_mode free,
# so that the shift and reset bypass paths are repaired too. Both ports are
# held in functional mode and change only between 40 ns shift cycles, so
# their paths get four clk cycles here instead of one. Sign-off never reads
# this file: it holds the ports by case analysis in func and times shift at
# 40 ns.
set_multicycle_path -setup -end 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold  -end 3 -from [get_ports {scan_en test_mode}]

# The reset synchronizers' test bypass joins each reset port to the reset
# pins of its registers. Sign-off never times that path: test_mode holds it
# off in func, and shift holds both resets high. The flow gives it four clk
# cycles, like the test ports.
set_max_delay 29.20 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
