# ============================================================================
# grt_antennas.tcl : antenna repair on the global routes
# ============================================================================

# Antenna repair after detailed routing did not converge in the crowded
# macro channels (475 diodes, still 195 router violations after eleven more
# iterations). On the global routes, layer jumpers and diodes with a 30%
# margin on the kit's ratios cleared all 263 nets of the first routed run
# in 51 s, ahead of the detailed router. The repair runs in a session of
# its own on the written routes: in the routing session, with the residual
# overflow in memory, each of its reroutes ran the congestion iterations
# again, about a minute each.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_1_grt_routed.odb 5_1_1_grt_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "grt_antennas: the database has no global routes"
}
check_antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_metrics 5 "global route"

orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
