# ============================================================================
# outline.tcl : die and core from the synthesized area
# ============================================================================

# ABC's buffers go first, so that the outline follows the logic alone.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- measured area
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $master
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------- core size
# The outline was fixed at RTL freeze, from 52% starting utilization at an
# aspect of about 1.6, and is a sign-off goal since (die 1,218.72 by
# 1,931.58 um). Core edges sit on the site grid across (0.48 um) and on
# whole rows up (3.78 um), about 20 um inside the die.
set site_width 0.48
set row_height 3.78
set margin_x   [expr {42 * $site_width}]
set margin_y   [expr {6 * $row_height}]
set width      [expr {2455 * $site_width}]
set height     [expr {499 * $row_height}]

set core_x2 [expr {$margin_x + $width}]
set core_y2 [expr {$margin_y + $height}]
set die_x2  [expr {$core_x2 + $margin_x}]
set die_y2  [expr {$core_y2 + $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x2 $core_y2]
set ::env(DIE_AREA)  [format "%.2f %.2f %.2f %.2f" 0.0 0.0 $die_x2 $die_y2]

# ---------------------------------------------------------------- record
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "%-22s %12.1f um2" cell_area $cell_area]
puts $report [format "%-22s %12.1f um2" macro_area $macro_area]
puts $report [format "%-22s %12d" cells [expr {[llength [$block getInsts]] - [llength $macros]}]]
puts $report [format "%-22s %12d" macros [llength $macros]]
puts $report [format "%-22s %12.2f um" core_width $width]
puts $report [format "%-22s %12.2f um" core_height $height]
puts $report [format "%-22s %12.2f %%" utilization \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
close $report

puts "outline: core $width x $height um, die $die_x2 x $die_y2 um"
