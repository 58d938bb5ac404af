# ============================================================================
# macros.tcl : SRAM column on the east edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ---------------------------------------------------------------- column order
# North to south in the order of the data flow, each entry a master and an
# instance pattern (the separator is a dot or a slash, as synthesis left
# it). The Gram memories follow in lane order.
set column_order {
    RM_IHPSG13_1P_256x64_c2_bm_bist u_tap_bank_0[./]*
    RM_IHPSG13_1P_256x64_c2_bm_bist u_tap_bank_1[./]*
    RM_IHPSG13_1P_256x64_c2_bm_bist u_tap_bank_2[./]*
    RM_IHPSG13_1P_256x64_c2_bm_bist u_kernel_bpsk[./]*
    RM_IHPSG13_1P_256x64_c2_bm_bist u_kernel_boc[./]*
    RM_IHPSG13_1P_256x48_c2_bm_bist gram_lane*
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set column {}
foreach {master_name pattern} $column_order {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane
            lappend found [list [expr {[info exists lane] ? $lane : 0}] $inst]
            unset -nocomplain lane
        }
    }
    if {![llength $found]} {
        utl::error FLW 901 "macros.tcl: no $master_name matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $found] {
        lappend column [lindex $entry 1]
    }
}

foreach inst $macros {
    if {$inst ni $column} {
        utl::error FLW 902 "macros.tcl: [$inst getName] has no place in the column"
    }
}

# ---------------------------------------------------------------- channels
# The height that the core leaves over the column is shared out as one
# channel below each macro, 100 to 150 um, where its capture flops and
# address drivers sit. Macro bottoms stand on rows and the macro height is
# no whole number of rows, so a channel is up to one row over its whole
# rows. What is left over stays at the south.
set macro_height 0.0
foreach inst $column {
    set macro_height [expr {$macro_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set spare        [expr {$core_north - $core_south - $macro_height - 40.0}]
set channel_rows [expr {min(int(150.0 / $row_height) - 1, int($spare / [llength $column] / $row_height))}]
set channel      [expr {$channel_rows * $row_height}]
if {$channel < 100.0} {
    utl::error FLW 903 [format "macros.tcl: channels of %.1f um, under 100 um" $channel]
}

# ---------------------------------------------------------------- placement
# R0 keeps the pins on the south edge, facing the channel. Each macro is
# flush with the east edge of the core, with its south edge on a row.
set top $core_north
foreach inst $column {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_east - $width}]
    set y [expr {$core_south + floor(($top - $height - $core_south) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "macros.tcl: %-40s at %8.2f %8.2f" [$inst getName] $x $y]
    set top [expr {$y - $channel}]
}
puts [format "macros.tcl: %d macros, channels of %.1f um" [llength $column] $channel]
