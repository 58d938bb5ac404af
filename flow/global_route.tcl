# ============================================================================
# global_route.tcl : global routing and repair of the clock tree database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/route_capacity.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Ten congestion iterations leave a few dozen single-track overflows on
# Metal3 and Metal5 at the west ends of the macro channels. The detailed
# router takes those, and sign-off's routing check judges the result. An
# incremental reroute would stop on that residue, so each reroute here is
# a whole one.
proc route_all {} {
    pin_access
    global_route -congestion_iterations 10 -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- first route
set_propagated_clock [all_clocks]
route_all
report_tns
report_wns

# ---------------------------------------------------------------- repair
# The routes of the pair evaluator and the minimum compare near the Gram
# memory are far longer than placement estimated (0.14 to 0.23 pF on single
# drive gates, -6.47 ns), so the design is repaired on the routed
# parasitics and routed again. Those nets cross the Gram memory on Metal5
# or go round it, so setup repair may buffer them, and it stops after a
# bounded number of iterations: what remains is a floorplan matter.
# Slew and capacitance are repaired 25% inside their limits: in run
# signoff_fifth a nand3_1 whose 300 um net had passed here reached 2.867 ns
# of slew against 2.507 on the extracted parasitics, and two nets 10% and
# 2% over their capacitance limits, which the routed repair could only
# size, not buffer (specification, section 7.5).
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_timing -setup -setup_margin 0.0 -sequence unbuffer,sizeup,swap,buffer,clone \
    -repair_tns 20 -max_iterations 400 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -match_cell_footprint -verbose
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- second route
route_all

report_tns
report_wns
report_worst_slack -min

# Antennas are repaired in a session of their own (flow/grt_antennas.tcl).
orfs_write_db  $::env(RESULTS_DIR)/5_1_1_grt_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_1_grt_routed.sdc
