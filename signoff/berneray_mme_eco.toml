# ============================================================================
# berneray_mme_eco.toml : sign-off configuration of the table read ECO
# ============================================================================

include  = ["signoff/berneray_mme_eco.limits.toml", "signoff/berneray_mme_common.toml"]
design   = "designs/berneray_mme_eco.json"

[files]
synth = "build/eco-flow/results/ihp-sg13g2/berneray_mme/base/1_2_yosys.v"
odb   = "build/eco-flow/results/ihp-sg13g2/berneray_mme/base/6_final.odb"
gds   = "build/eco-flow/results/ihp-sg13g2/berneray_mme/base/6_final.gds"

# ---------------------------------------------------------------- frozen
# The ECO starts from the frozen design's final database and keeps its
# ports, pins, outline, cell placement and clock trees.
[frozen]
start  = "build/flow/results/ihp-sg13g2/berneray_mme/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ---------------------------------------------------------------- faults
# The table read test must fail on the frozen RTL, which answers a read
# acknowledged just ahead of a core reset with data 0.
[[fault]]
name  = "frozen_table_read"
build = "make eco-source ECO_PATCHES=eco/table_read_reset_test.patch"
fails = "bench:run/test=table_resets"

# ---------------------------------------------------------------- goals of the change
# From the patch (specification, section 7.8): 64 multiplexers, a root
# buffer and eight group buffers are added, and no cell of the frozen design
# is removed, resized or moved. The script takes out the wires of the 202
# nets that the change touches and of the 1,758 clock trunk nets with a
# non-default rule, and the router lays them again; a net that it lays as
# before does not count.
[[goal]]
figure = "cells_added"
min    = 73
max    = 73

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"          # 202 touched nets and 1,758 clock trunk nets
max    = 1960
