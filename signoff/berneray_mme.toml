# ============================================================================
# berneray_mme.toml : sign-off configuration of the block
# ============================================================================

include  = ["signoff/berneray_mme.limits.toml", "signoff/berneray_mme_common.toml"]
design   = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/berneray_mme/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/berneray_mme/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/berneray_mme/base/6_final.gds"

