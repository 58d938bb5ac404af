# ============================================================================
# grt_skew_step.tcl : skew trim of the clock tree on global routes
# ============================================================================

# A session of its own: after netlist changes made through the database
# on global-route parasitics, repair_timing stops with EST-0104, so the
# repair of flow/global_route.tcl reads the trimmed database afresh.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/route_capacity.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc route_all {} {
    pin_access
    global_route -congestion_iterations 10 -allow_congestion -verbose
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- repaired routes
# The arrivals are read on routes after the electrical repair, as the
# global route stage repairs before its second route.
route_all
repair_design -slew_margin 25 -cap_margin 25 -verbose
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
route_all

# ---------------------------------------------------------------- trim
source $::env(FLOW_DIR)/grt_skew.tcl
grt_skew_trim $::env(GRT_SKEW_GOAL) 3
report_tns
report_wns
report_worst_slack -min

orfs_write_db  $::env(RESULTS_DIR)/5_0_grt_skew.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_grt_skew.sdc
