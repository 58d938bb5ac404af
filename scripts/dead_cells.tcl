# ============================================================================
# dead_cells.tcl : cells whose outputs drive no load
# ============================================================================

# openroad -exit scripts/dead_cells.tcl, with DEAD_ODB (database) and
# DEAD_REPORT (report file) in the environment. Exits 1 on any dead cell.

set report_lines {}
proc say {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}

# ---------------------------------------------------------------- design
foreach name {DEAD_ODB DEAD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
if {![file isfile $::env(DEAD_ODB)] || ![file readable $::env(DEAD_ODB)]} {
    puts "FAIL  cannot read $::env(DEAD_ODB)"
    exit 1
}
if {[catch {read_db $::env(DEAD_ODB)} message]} {
    puts "FAIL  cannot read $::env(DEAD_ODB): $message"
    exit 1
}
if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
    puts "FAIL  $::env(DEAD_ODB) holds no block"
    exit 1
}

# ---------------------------------------------------------------- loads
# A diode only adds capacitance, so a buffer whose net reaches diodes
# alone still drives nothing and is counted as dead.
proc is_diode {master} {
    return [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]}]
}

proc net_has_load {net self} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $self || [is_diode [$inst getMaster]]} {
            continue
        }
        if {[$iterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------- cells
# Macros, physical-only masters and cells without a signal output are left
# out. Tie cells are judged like any other cell.
set skipped_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}

set checked 0
set dead {}
set dummy_loads [dict create]
set dummy_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in $skipped_types || [string match ENDCAP* $type]} {
        continue
    }
    set outputs 0
    set loaded 0
    set output_nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend output_nets [string map {\\ ""} [$net getName]]
        }
        if {[net_has_load $net $inst]} {
            set loaded 1
            break
        }
    }
    if {$outputs == 0} {
        continue
    }
    incr checked
    if {$loaded} {
        continue
    }

    # The tree builder's dummy loads balance a leaf and drive nothing by
    # design, but they still cost area and power, so they fail as well.
    set name [string map {\\ ""} [$inst getName]]
    if {[string match clkload* $name]} {
        dict incr dummy_loads [$master getName]
        incr dummy_count
    } else {
        lappend dead [list $name [$master getName] $output_nets]
    }
}

# ---------------------------------------------------------------- report
set listed 50
set total [expr {[llength $dead] + $dummy_count}]
say "dead_cells.tcl: $::env(DEAD_ODB), $checked cells with signal outputs"

foreach entry [lrange [lsort -index 0 $dead] 0 [expr {$listed - 1}]] {
    lassign $entry name master nets
    if {[llength $nets]} {
        say "FAIL  dead cell $name ($master) drives no load on [join $nets {, }]"
    } else {
        say "FAIL  dead cell $name ($master) has an open output"
    }
}
if {[llength $dead] > $listed} {
    say "FAIL  [expr {[llength $dead] - $listed}] more dead cells"
}
foreach master [lsort [dict keys $dummy_loads]] {
    say [format "FAIL  dummy loads (clkload*) of %-14s %5d" $master [dict get $dummy_loads $master]]
}

say "dead cells: $total of $checked, $dummy_count of them dummy loads"
if {$total} {
    say "dead cells: FAIL"
} else {
    say "dead cells: PASS"
}

if {[catch {
    set file [open $::env(DEAD_REPORT) w]
    puts $file [join $report_lines "\n"]
    close $file
} message]} {
    puts "FAIL  cannot write $::env(DEAD_REPORT): $message"
    exit 1
}
exit [expr {$total ? 1 : 0}]
