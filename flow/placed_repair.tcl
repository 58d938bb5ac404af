# ============================================================================
# placed_repair.tcl : setup repair after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ---------------------------------------------------------------- long nets
# A repeater at least every 160 um of estimated wire keeps each net under
# the 180 um of minimum-width metal that the kit's antenna ratio allows at
# the smallest common input gate, with room for the routes' detours. The
# nets that cross a memory pair cannot be split over the macros, so the
# gates at their ends are protected instead, once the repeaters are legal
# (flow/long_nets.tcl, specification, section 7.6).
source $::env(FLOW_DIR)/long_nets.tcl
repair_design -max_wire_length $::env(REPEATER_LENGTH) -verbose
detailed_placement
protect_long_ends antenna_end
detailed_placement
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
