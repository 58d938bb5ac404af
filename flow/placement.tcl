# ============================================================================
# placement.tcl : density limit where the wide nets meet
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set strip_east [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_east [expr {min($strip_east, [lindex [$inst getLocation] 0] / double($dbu))}]
    }
}

# The tap word broadcast to the correlators, the window's feed to the pair
# evaluators and the stall from res_ready all cross the middle of the
# western strip. A density limit over its middle fifth keeps routing
# tracks free there for them. The strip's first 40 um by the west pins is
# left alone for the port registers.
set zone_south [expr {$core_south + 0.40 * ($core_north - $core_south)}]
set zone_north [expr {$core_south + 0.60 * ($core_north - $core_south)}]
set zone_west  [expr {$core_west + 40.0}]

create_blockage -region [list $zone_west $zone_south $strip_east $zone_north] -max_density 50
puts [format "placement.tcl: density at most 50%% over %.0f..%.0f x %.0f..%.0f um" \
    $zone_west $strip_east $zone_south $zone_north]
