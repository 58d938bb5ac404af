# ============================================================================
# after_global_place.tcl : density limit off, scan chains in
# ============================================================================

# The detailed placer takes any blockage as a hard one and would empty the
# zone, so the density limit ends with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
