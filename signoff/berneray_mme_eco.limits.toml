# Berneray-MME sign-off limits of the functional ECO, equal to the block's
kind = "block"
kit  = "ihp-sg13g2"
cells = 66000                     # twice the planned 33,000 cells

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer        = "TopMetal1"    # TopMetal2 belongs to the die grid
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.3              # 137 MHz core clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["s_axi_aclk"]
modes          = ["func"]
period_ns      = 14.6             # 68.5 MHz, synchronous 2:1 with clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0             # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = ["vec_*", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]            # the tracking block abuts
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]            # the fabric is far
output_ns = [0.0, 8.0]
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["clk", "s_axi_aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- goals
# LANES = 1 from the first synthesis: 1,024 cycles a channel
[[goal]]
figure = "bench_epoch_cycles"     # 48 channels, within 360 us at 137 MHz
max    = 49320

[[goal]]
figure = "bench_latency_cycles"   # a channel's first read to its result, unstalled
max    = 1120

# ---------------------------------------------------------------- outline
# Set at RTL freeze from 52% starting utilization, aspect about 1.6:1
[[goal]]
figure = "die_area_um2"           # 1,218.72 x 1,931.58 um
max    = 2354100
