# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "views: $name is not set"
            exit 1
        }
    }
}
proc readable {files} {
    foreach file $files {
        if {![file readable $file]} {
            puts "views: cannot read $file"
            exit 1
        }
    }
}

require {VIEW_PART VIEW_ODB VIEW_DIR}
readable [list $::env(VIEW_ODB)]
set top berneray_mme
file mkdir $::env(VIEW_DIR)

# ---------------------------------------------------------------- layout views
if {$::env(VIEW_PART) eq "layout"} {
    require {VIEW_ABSTRACT}
    read_db $::env(VIEW_ODB)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)

    # Fill, decap, well tap and antenna diode cells leave the timing
    # netlist. Tie cells stay, because they hold logic levels.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEW_DIR)/${top}.v
    write_verilog -include_pwr_gnd $::env(VIEW_DIR)/${top}_physical.v
    puts "views: left out of ${top}.v: [join [lsort $physical] {, }]"

    # Pin order along each edge
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box   [lindex [$bpin getBoxes] 0]
            set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side west
                set along [expr {-$y}]
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
                set along [expr {-$y}]
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
                set along $x
            } else {
                set side north
                set along $x
            }
            lappend rows [list $side $along [$bterm getName] [$bterm getIoType] $layer $x $y]
        }
    }
    set out [open $::env(VIEW_DIR)/${top}.pins w]
    puts $out "# Pin order of $top: side, port, direction, layer, centre x and y (um)."
    puts $out "# West and east edges run north to south, south and north edges west to east."
    puts $out "# Written by flow/views.tcl from [file tail $::env(VIEW_ODB)]."
    foreach side {west south east north} {
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
            lassign $row side along name direction layer x y
            puts $out [format "%-6s %-24s %-7s %-9s %10.3f %10.3f" $side $name $direction $layer $x $y]
        }
    }
    close $out
    puts "views: wrote ${top}.v, ${top}_physical.v, ${top}.pins ([llength $rows] pins) and the abstract"
    exit 0
}

# ---------------------------------------------------------------- timing model
require {VIEW_MODE VIEW_CORNER VIEW_LIBS VIEW_SDC}
readable [list $::env(VIEW_SDC) {*}$::env(VIEW_LIBS)]
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Without a SPEF the placement estimate stands in, for a trial on a
# database that has no routes yet.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    readable [list $::env(VIEW_SPEF)]
    read_spef $::env(VIEW_SPEF)
    set parasitics [file tail $::env(VIEW_SPEF)]
} else {
    require {VIEW_RC}
    source $::env(VIEW_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The mode's constraints with the built tree. The SDC has no driving cells,
# because the model would count them into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model starts at the block's pins, and the top adds its own source
# latency.
set_clock_latency -source 0 [all_clocks]

set raw $::env(VIEW_DIR)/${top}_${mode}_${corner}.raw.lib
write_timing_model -library_name ${top}_${mode}_${corner} -cell_name $top $raw

# ---------------------------------------------------------------- supply pins and area
# The model writer lists VDD and VSS as signal inputs and leaves the area
# without its semicolon. The supplies become pg_pins at the corner's
# voltage, and the area is the outline's.
set file [open $raw]
set text [read $file]
close $file
file delete $raw

regexp {nom_voltage\s*:\s*([\d.]+)} $text -> volts
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set outline [expr {[$die dx] / double($dbu) * [$die dy] / double($dbu)}]

set supplies "  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n"
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$supplies" text
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pin "pg_pin (\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pin text]} {
        puts "views: no $name pin in the model"
        exit 1
    }
}
if {![regsub {(\n\s*area\s*:\s*)[\d.]+\s*\n} $text [format "\\1%.3f;\n" $outline] text]} {
    puts "views: no area in the model"
    exit 1
}

set lib $::env(VIEW_DIR)/${top}_${mode}_${corner}.lib
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "views: wrote [file tail $lib] ($mode mode, $corner corner, $parasitics)"
