# ============================================================================
# berneray_mme_common.toml : sign-off settings of the block and its ECO
# ============================================================================

# About 60,000 placed cells and six macros, so every tool gets three times
# its usual time.
patience = 3

# clk and s_axi_aclk come from one source, divided outside the block with
# aligned rising edges, so their crossings are timed paths
related_clocks = [["clk", "s_axi_aclk"]]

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

# ---------------------------------------------------------------- limits
# The data transition limit that both modes' constraints set
[timing]
max_slew_ns = 1.0

# ---------------------------------------------------------------- decks
# The kit's main rules, as a release run of a block over 10,000 cells
# takes them. The extra rules run on one core for over an hour here.
[decks]
extra_rules = false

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

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_reset_axi.first_stage", "u_reset_axi.second_stage"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage AXI reset synchronizer"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "mme_regfile"
text   = ["if (write_offered) begin"]
reason = "AXI4-Lite keeps AWVALID and WVALID high until their readies; the state is entered only with both high, so both are still high in it"

[[coverage.exclude]]
module = "mme_regfile"
text   = ["if (s_axi_arvalid) begin"]
reason = "AXI4-Lite keeps ARVALID high until ARREADY; the state is entered only with ARVALID high, so it is still high in it"

[[coverage.exclude]]
module = "mme_reset_sync"
text   = ["test_mode ? reset_n : second_stage"]
reason = "test_mode is high only in shift mode, which the scan shift simulation runs; the functional bench holds it low"
