# ============================================================================
# berneray_mme.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/berneray_mme.limits.toml"
design  = "design.json"

# clk and s_axi_aclk come from one source, divided outside the block with
# aligned rising edges, so their crossings are timed paths
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/berneray_mme/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/berneray_mme/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/berneray_mme/base/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/berneray_mme.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/berneray_mme_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to s_axi_aclk"
