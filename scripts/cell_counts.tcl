# ============================================================================
# cell_counts.tcl : cells by unit from hierarchical synthesis
# ============================================================================

# tclsh scripts/cell_counts.tcl OUTPUT LANES STAT [LANES STAT ...]
# Each STAT is the synth_stat.txt of a hierarchical synthesis at that LANES.

lassign $argv output
set runs [lrange $argv 1 end]

# Module name without Yosys's parameter decoration
proc plain_name {name} {
    regsub {^\$paramod\$[0-9a-f]+\\} $name {} name
    regsub {^\$paramod\\} $name {} name
    regsub {\\.*$} $name {} name
    return [string trimleft $name \\]
}

# {module {cell_type count ...} {submodule count ...}} from one report
proc read_stat {path} {
    set file [open $path]
    set modules [dict create]
    set module ""
    set in_submodules 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^=== (.*) ===$} $line -> name]} {
            set module [expr {$name eq "design hierarchy" ? "" : $name}]
            set in_submodules 0
            if {$module ne ""} {
                dict set modules $module cells {}
                dict set modules $module submodules {}
            }
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^\s+\d+\s+\S+\s+submodules$} $line]} {
            set in_submodules 1
            continue
        }
        if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line]} {
            set in_submodules 0
            continue
        }
        if {[regexp {^\s+(\d+)\s+\S+\s{3}(\S+)$} $line -> count type]} {
            set key [expr {$in_submodules ? "submodules" : "cells"}]
            dict set modules $module $key [dict merge [dict get $modules $module $key] [list $type $count]]
        }
    }
    close $file
    return $modules
}

# {logic buffers flops} of one instance of a module, submodules included.
# Buffers are counted apart because the flow removes ABC's buffers.
proc module_total {modules module} {
    set logic 0
    set buffers 0
    set flops 0
    dict for {type count} [dict get $modules $module cells] {
        if {[string match RM_IHPSG13_* $type]} {
            continue
        }
        if {[string match sg13g2_buf_* $type]} {
            incr buffers $count
            continue
        }
        incr logic $count
        if {[string match sg13g2_*df* $type]} {
            incr flops $count
        }
    }
    dict for {submodule count} [dict get $modules $module submodules] {
        lassign [module_total $modules $submodule] sub_logic sub_buffers sub_flops
        incr logic   [expr {$count * $sub_logic}]
        incr buffers [expr {$count * $sub_buffers}]
        incr flops   [expr {$count * $sub_flops}]
    }
    return [list $logic $buffers $flops]
}

# ---------------------------------------------------------------- counts
set units {}
set columns {}
foreach {lanes path} $runs {
    set modules [read_stat $path]
    lappend columns $lanes
    set top berneray_mme
    dict for {submodule count} [dict get $modules $top submodules] {
        set unit [plain_name $submodule]
        lassign [module_total $modules $submodule] logic buffers flops
        dict set table $unit $lanes [list $count [expr {$count * $logic}] [expr {$count * $flops}]]
        if {$unit ni $units} {
            lappend units $unit
        }
    }
    set own [dict create cells [dict get $modules $top cells] submodules {}]
    lassign [module_total [dict create own $own] own] logic buffers flops
    dict set table "(top level)" $lanes [list 1 $logic $flops]
    lassign [module_total $modules $top] logic buffers flops
    dict set table "Total" $lanes [list 1 $logic $flops]
    dict set buffer_count $lanes $buffers
}
lappend units "(top level)" "Total"

# ---------------------------------------------------------------- table
set rows {}
lappend rows [concat [list Unit Instances] [lmap lanes $columns {format "LANES = %s" $lanes}] \
    [lmap lanes $columns {format "Flops at %s" $lanes}]]
foreach unit $units {
    set row [list $unit]
    set instances [lsort -unique [lmap lanes $columns {
        expr {[dict exists $table $unit $lanes] ? [lindex [dict get $table $unit $lanes] 0] : 0}
    }]]
    lappend row [join $instances " / "]
    foreach lanes $columns {
        lappend row [expr {[dict exists $table $unit $lanes] ? [lindex [dict get $table $unit $lanes] 1] : 0}]
    }
    foreach lanes $columns {
        lappend row [expr {[dict exists $table $unit $lanes] ? [lindex [dict get $table $unit $lanes] 2] : 0}]
    }
    lappend rows $row
}

set widths {}
foreach row $rows {
    set index 0
    foreach value $row {
        set length [string length $value]
        if {[llength $widths] <= $index} {
            lappend widths $length
        } elseif {$length > [lindex $widths $index]} {
            lset widths $index $length
        }
        incr index
    }
}
proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}
proc line {widths row} {
    set cells {}
    foreach value $row width $widths {
        lappend cells [format "%-${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}

set file [open $output w]
puts $file ".. Generated by scripts/cell_counts.tcl from hierarchical synthesis (make cells). Do not edit."
puts $file ""
puts $file "Cell counts by unit"
puts $file "==================="
puts $file ""
puts $file "Each unit is counted from the flow's own hierarchical synthesis (ABC area"
puts $file "script, slow-corner Liberty, 5.0 ns ABC target), before OpenROAD flattens the"
puts $file "netlist. Counts leave out ABC's buffers, which the floorplan step removes, and"
puts $file "the SRAM macros. A unit with several instances is given for all of them together."
puts $file ""
puts $file [rule $widths]
puts $file [line $widths [lindex $rows 0]]
puts $file [rule $widths]
foreach row [lrange $rows 1 end] {
    puts $file [line $widths $row]
}
puts $file [rule $widths]
puts $file ""
puts $file "ABC's buffers, left out above: [join [lmap lanes $columns {format "%s at LANES = %s" [dict get $buffer_count $lanes] $lanes}] {, }]."
close $file
puts "cell_counts.tcl: wrote $output"
