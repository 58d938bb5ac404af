# ============================================================================
# parasitics.tcl : wire and via parasitics of the estimates, by corner
# ============================================================================

# Every stage of the flow reads this file (LAYER_PARASITICS_FILE) in place
# of the platform's setRC.tcl, so that its estimates and the repair on them
# see the parasitics that sign-off extracts:
#
# - Vias get the resistance of the kit's technology LEF (20 ohm a cut on
#   Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2). The platform's file
#   sets a tenth of that, and writes it into the database, where the flow's
#   own extraction then used it.
# - The slow corner's wires get 12% more capacitance and the fast corner's
#   12% less than the platform's typical figures, as the sign-off limits'
#   corners (maximum RC at slow, minimum at fast) read the kit's extraction.
#
# In run signoff_fourth the flow's extraction read the worst setup path at
# -0.41 ns where sign-off read -0.76 ns on the same database.

set ::platform_layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set ::platform_signal {2.07259E-03 1.73072E-04}
set ::platform_clock  {2.48603E-03 1.44812E-04}
set ::capacitance_scale {slow 1.12 fast 0.88}

# The platform's figures first, at every corner (its own file, read as is).
source $::env(PLATFORM_DIR)/setRC.tcl

# Then the slow and fast corners' wires. A session with the flow's corners
# (CORNERS) scales each by name; a session of one corner names it in
# ::parasitics_corner before it reads this file, and scales every wire.
proc scale_wires {corner_args scale} {
    foreach {layer ohms farads} $::platform_layers {
        set_layer_rc {*}$corner_args -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    lassign $::platform_signal ohms farads
    set_wire_rc {*}$corner_args -signal -resistance $ohms -capacitance [expr {$farads * $scale}]
    lassign $::platform_clock ohms farads
    set_wire_rc {*}$corner_args -clock -resistance $ohms -capacitance [expr {$farads * $scale}]
}

if {[info exists ::parasitics_corner]} {
    scale_wires {} [dict get $::capacitance_scale $::parasitics_corner]
} elseif {[info exists ::env(CORNERS)]} {
    foreach name $::env(CORNERS) {
        if {[dict exists $::capacitance_scale $name]} {
            scale_wires [list -corner $name] [dict get $::capacitance_scale $name]
        }
    }
}

# Via resistances of the kit's technology LEF, in kohm a cut.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
