# ============================================================================
# after_global_place.tcl : limits lifted, scan chains in
# ============================================================================

# The detailed placer takes any blockage as a hard one and would empty the
# channels, so their density limit ends with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# The memory interface registers and their diodes were fixed at the pins
# for global placement. Freed now, they move only as far as legalization and repair
# need.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "after_global_place.tcl: $freed memory interface registers and diodes freed"

source $::env(FLOW_DIR)/scan_stitch.tcl
