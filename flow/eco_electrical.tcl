# ============================================================================
# eco_electrical.tcl : the last slew and capacitance pins, on the extracted
#                      parasitics
# ============================================================================

# Sourced by flow/routed_eco.tcl. The routed repair's repair_design works on
# the extracted parasitics, where it can size gates but not build buffer
# trees (it warns EST-0027 and falls back to wire load models for new
# nets). In run signoff_sixth it found 12 slew and 10 capacitance pins
# inside its 15% margin, resized 5 gates and left these over the limits at
# sign-off: a sg13g2_nand3_1 (u_engine/_0752_, no stronger nand3 in the
# kit) driving 300 um to one gate at 2.524 ns against 2.507 ns, two
# sg13g2_mux2_1 at 335 and 303 fF against 300 fF, and two sg13g2_buf_2 at
# 600 fF against 600 fF.
#
# eco_electrical_repair lists every pin within the margin of its slew or
# capacitance limit at any corner on the loaded parasitics, and for the net
# of each pin sizes the driver to the next drive strength of the same cell
# (sg13g2_mux2_1 to sg13g2_mux2_2 doubles the capacitance limit), or, where
# the kit has no stronger cell of that function, puts a sg13g2_buf_4 at the
# driver to drive the net. New and resized cells are legalized and routed
# with the rest of the repair.

# The next stronger cell of the same function, or "" if the kit has none
# that may be used. Cell names end in their drive strength (_1, _2, _4 ...).
proc eco_electrical_stronger {master} {
    set name [$master getName]
    if {![regexp {^(.*)_(\d+)$} $name -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set cname [$candidate getName]
            if {![regexp "^[string map {. \\.} $stem]_(\\d+)\$" $cname -> cdrive]} {
                continue
            }
            if {$cdrive <= $drive || ($best ne "" && $cdrive >= $best_drive)} {
                continue
            }
            set excluded 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $cname]} {
                    set excluded 1
                }
            }
            # The same pins, so that the swap keeps every connection.
            foreach mterm [$master getMTerms] {
                if {[$candidate findMTerm [$mterm getName]] eq "NULL"} {
                    set excluded 1
                }
            }
            if {!$excluded && [llength [get_lib_cells -quiet */$cname]] > 0} {
                set best $candidate
                set best_drive $cdrive
            }
        }
    }
    return $best
}

# Pins within margin (a fraction, 0.1 = 10%) of their limit, as a list of
# {kind pin limit value}, from report_check_types on every corner. Every
# line of the report is read; one that is not understood stops the repair.
proc eco_electrical_pins {margin} {
    set report $::env(REPORTS_DIR)/5_4_eco_electrical.rpt
    set count 5000
    report_check_types -max_slew -max_capacitance -max_count $count -digits 4 > $report
    set in [open $report r]
    set lines [split [read $in] "\n"]
    close $in
    set kind ""
    set pins {}
    set listed(slew) 0
    set listed(capacitance) 0
    set last(slew) 0
    set last(capacitance) 0
    set widest(slew) 0
    set widest(capacitance) 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
            continue
        }
        if {$line eq "max slew"} {
            set kind slew
            continue
        }
        if {$line eq "max capacitance"} {
            set kind capacitance
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
            incr listed($kind)
            set last($kind) $slack
            if {$limit > $widest($kind)} {
                set widest($kind) $limit
            }
            if {$limit > 0 && $value > (1.0 - $margin) * $limit} {
                lappend pins [list $kind $pin $limit $value]
            }
            continue
        }
        error "eco_electrical: line not understood in $report: '$line'"
    }
    foreach kind {slew capacitance} {
        if {$listed($kind) == 0} {
            error "eco_electrical: no max $kind section in $report"
        }
        # A list cut at the count must end beyond the margin of every limit.
        if {$listed($kind) >= $count && $last($kind) <= $margin * $widest($kind)} {
            error "eco_electrical: the $count pins listed for max $kind end at slack $last($kind), inside the margin"
        }
    }
    return $pins
}

# The timer prints instance names without the escapes that the database
# keeps before their brackets (u_regfile/table_address\[0\]$_SDFFE_PN0P_),
# so a pin that is not found as printed is looked up again with the
# instance's brackets escaped. In run release_1_2_d two register outputs
# over the capacitance limit at sign-off (332.2 and 302.1 fF against 300)
# had been listed here and left as "not a cell pin".
proc eco_electrical_iterm {block pin} {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    set slash [string last / $pin]
    if {$slash < 0} {
        return NULL
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc eco_electrical_repair {margin} {
    set block [ord::get_db_block]
    set pins [eco_electrical_pins $margin]
    puts "eco_electrical: [llength $pins] pins within [expr {$margin * 100}]% of their slew or capacitance limit"
    # Each pin is taken to the driver of its net before anything changes,
    # so that a driver with several pins listed is repaired once.
    set drivers {}
    array set reason {}
    foreach entry $pins {
        lassign $entry kind pin limit value
        set what "$kind $pin $value (limit $limit)"
        set iterm [eco_electrical_iterm $block $pin]
        if {$iterm eq "NULL"} {
            puts "eco_electrical: $what is not a cell pin, left as it is"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco_electrical: $what is on clock net [$net getName], left to the clock tree"
            continue
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            puts "eco_electrical: $what: net [$net getName] has no cell driver, left as it is"
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            puts "eco_electrical: $what: net [$net getName] is driven by macro [$inst getName], left as it is"
            continue
        }
        set name [$inst getName]
        if {![info exists reason($name)]} {
            lappend drivers [list $inst $net]
            set reason($name) $what
        } else {
            append reason($name) "; $what"
        }
    }
    set sized 0
    set buffered 0
    foreach pair $drivers {
        lassign $pair inst net
        set master [$inst getMaster]
        set name [$inst getName]
        set stronger [eco_electrical_stronger $master]
        if {$stronger ne ""} {
            $inst swapMaster $stronger
            incr sized
            puts "eco_electrical: $reason($name): $name [$master getName] -> [$stronger getName]"
            continue
        }
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name eco_electrical_buf]
        incr buffered
        puts "eco_electrical: $reason($name): sg13g2_buf_4 [get_full_name $buffer] at $name ([$master getName]) drives the loads of net [$net getName]"
    }
    puts "eco_electrical: $sized drivers sized, $buffered buffers inserted"
}
