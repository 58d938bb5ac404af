# ============================================================================
# placed_repair.tcl : setup repair after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Setup only. Hold waits for the clock tree, because ideal clocks show no
# real hold.
repair_timing_helper -setup

detailed_placement
improve_placement -max_displacement {5 1}
optimize_mirroring
utl::info FLW 930 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 3 "place repair timing" true false

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
