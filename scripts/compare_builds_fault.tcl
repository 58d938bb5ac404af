# ============================================================================
# compare_builds_fault.tcl : stage database with one cell moved
# ============================================================================

# Reads FAULT_IN and writes FAULT_OUT with one placed standard cell moved
# one site east, and the cell's name and both positions to FAULT_PLANTED.
# compare_builds.py must then find that stage differing.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# ---------------------------------------------------------------- first placed core cell
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" && [$master getSite] ne "NULL"} {
        lappend cells [list [$inst getName] $inst]
    }
}
if {[llength $cells] == 0} {
    puts "FAIL  $::env(FAULT_IN) has no placed core cell"
    exit 1
}
set cell [lindex [lsort -index 0 $cells] 0 1]

# ---------------------------------------------------------------- one site east
set site_width [[[$cell getMaster] getSite] getWidth]
lassign [$cell getLocation] x y
$cell setLocation [expr {$x + $site_width}] $y
write_db $::env(FAULT_OUT)

set planted [open $::env(FAULT_PLANTED) w]
puts $planted "[$cell getName] moved from ($x $y) to ([expr {$x + $site_width}] $y)"
close $planted
puts "compare_builds_fault.tcl: [$cell getName] moved east by $site_width"
