# ============================================================================
# after_global_place.tcl : interface registers freed, scan chains in
# ============================================================================

# The memory interface registers were fixed at the pins for global
# placement. Freed now, they move only as far as legalization and repair
# need.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "after_global_place.tcl: $freed memory interface registers freed"

source $::env(FLOW_DIR)/scan_stitch.tcl
