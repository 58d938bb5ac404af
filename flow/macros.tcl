# ============================================================================
# macros.tcl : SRAM pairs packed in the north-east corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ---------------------------------------------------------------- pairs
# North to south in the order of the data flow. The first memory of a pair
# stands R0 with its pins on its south edge, the second MX with its pins on
# its north edge, so both face one shared channel. The Gram memory at the
# bottom stands R0 instead, with its pins facing the pair evaluator south
# of it, and its registers in the rows below it. Each entry is a master, an
# instance pattern (the separator is a dot or a slash, as synthesis left
# it) and an orientation.
set pairs {
    {RM_IHPSG13_1P_256x64_c2_bm_bist u_tap_bank_0[./]*  R0 RM_IHPSG13_1P_256x64_c2_bm_bist u_tap_bank_1[./]*  MX}
    {RM_IHPSG13_1P_256x64_c2_bm_bist u_tap_bank_2[./]*  R0 RM_IHPSG13_1P_256x64_c2_bm_bist u_kernel_bpsk[./]* MX}
    {RM_IHPSG13_1P_256x64_c2_bm_bist u_kernel_boc[./]*  R0 RM_IHPSG13_1P_256x48_c2_bm_bist gram_lane*         R0}
}

# A channel holds the interface registers of its memories, up to 441 scan
# flops of 16.8 um with their clock gates and the address, enable and mask
# logic, which at 22 rows left the global router overflowing at the
# channels. 30 rows leave half of the rows free of registers
# (specification, section 7.2).
set channel_rows 30
set channel      [expr {$channel_rows * $row_height}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc find_macro {master_name pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "macros.tcl: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# Bottom edges stand on rows, and the macro height is no whole number of
# rows. Back to back, two macros must stand at least 1.8 um apart, because
# the kit's rule NW.b1 wants that much between their N-wells, so the sliver
# between pairs is 1.8 um to one row and a half, and gets no row.
set well_gap 1.8
proc on_row {y} {
    global core_south row_height
    return [expr {$core_south + floor(($y - $core_south) / $row_height + 1e-6) * $row_height}]
}

proc place {inst y orientation} {
    global core_east dbu
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$core_east - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros.tcl: %-40s %s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# ---------------------------------------------------------------- placement
set top    $core_north
set gap    0.0
set placed {}
foreach pair $pairs {
    lassign $pair upper_master upper_pattern upper_orientation lower_master lower_pattern lower_orientation
    set upper [find_macro $upper_master $upper_pattern]
    set lower [find_macro $lower_master $lower_pattern]

    set upper_height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
    set lower_height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
    set upper_y [on_row [expr {$top - $gap - $upper_height}]]
    set lower_y [expr {$upper_y - $channel - $lower_height}]

    place $upper $upper_y $upper_orientation
    place $lower $lower_y $lower_orientation
    lappend placed $upper $lower
    set top $lower_y
    set gap $well_gap
}

foreach inst $macros {
    if {$inst ni $placed} {
        utl::error FLW 902 "macros.tcl: [$inst getName] belongs to no pair"
    }
}
puts [format "macros.tcl: %d macros in %d pairs, channels of %.2f um, block south edge at %.2f um" \
    [llength $placed] [llength $pairs] $channel $top]
