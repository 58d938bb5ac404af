# ============================================================================
# views.tcl : hand-off views of the final block, one corner a session
# ============================================================================

# openroad -exit flow/views.tcl, with in the environment:
#   VIEW_CORNER  corner name (slow, typ or fast)
#   VIEW_LIBS    that corner's Liberty files (cells and SRAMs)
#   VIEW_ODB     the final database
#   VIEW_SDC     the functional constraints
#   VIEW_SPEF    extracted parasitics of the final database
#   VIEW_DIR     output folder
#   VIEW_LEF     1 to write the abstract LEF, the netlist and the pin list
#
# Each corner's timing model is written in a session of its own: with
# several corners loaded, the fast model would take the slow corner's
# clock-to-output delays and hide hold misses at the top level.

foreach name {VIEW_CORNER VIEW_LIBS VIEW_ODB VIEW_SDC VIEW_SPEF VIEW_DIR VIEW_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: $name is not set"
        exit 1
    }
}
foreach file [list $::env(VIEW_ODB) $::env(VIEW_SDC) $::env(VIEW_SPEF) {*}$::env(VIEW_LIBS)] {
    if {![file readable $file]} {
        puts "views: cannot read $file"
        exit 1
    }
}

set corner $::env(VIEW_CORNER)
set top    berneray_mme
file mkdir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The functional mode with the built tree: scan_en and test_mode held low
# by case analysis, port budgets counted from the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The model carries no source latency, and its arcs start at the ports
# with no driver in front, so that the top level adds its own.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

write_timing_model -cell_name $top $::env(VIEW_DIR)/${top}_${corner}.lib
puts "views: wrote ${top}_${corner}.lib"

if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${top}.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(VIEW_DIR)/${top}.v

    # Pin order: every port with its side, layer and centre, along each
    # edge in order.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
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
    puts $out "# Written by flow/views.tcl from the final database."
    foreach side {west south east north} {
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
            lassign $row side along name direction layer x y
            puts $out [format "%-6s %-24s %-7s %-9s %10.3f %10.3f" $side $name $direction $layer $x $y]
        }
    }
    close $out
    puts "views: wrote ${top}.lef, ${top}.v and ${top}.pins ([llength $rows] pins)"
}
