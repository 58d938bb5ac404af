# ============================================================================
# sdc_view.tcl : constraints view with resolved clock references
# ============================================================================

proc stop {message} {
    puts "sdc_view: $message"
    exit 1
}

foreach name {VIEW_ODB VIEW_SDC VIEW_OUT VIEW_CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corners $::env(VIEW_CORNERS)
foreach corner $corners {
    if {![info exists ::env(VIEW_LIBS_$corner)]} {
        stop "VIEW_LIBS_$corner is not set"
    }
}

# ---------------------------------------------------------------- every corner
# The helper picks the register nearest the mean arrival at every corner
# of the session, so all corners are loaded at once and one view serves
# each of them.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_ODB)

proc load_parasitics {} {
    set read {}
    foreach corner $::corners {
        set spef [expr {[info exists ::env(VIEW_SPEF_$corner)] ? $::env(VIEW_SPEF_$corner) : ""}]
        if {$spef eq ""} {
            continue
        }
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
        lappend read [file tail $spef]
    }
    if {[llength $read]} {
        return [join $read {, }]
    }
    source $::env(VIEW_RC)
    estimate_parasitics -placement
    return "placement estimate"
}
set parasitics [load_parasitics]

# ---------------------------------------------------------------- signed-off constraints
# Read as sign-off reads them, after the parasitics and with the tree
# built, so that the helper's choice is sign-off's.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set references {}
set offsets {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        stop "the constraints take $clock from two registers, [dict get $references $clock] and $pin"
    }
    if {[regexp {[\{\}\\]} $pin]} {
        stop "the register pin $pin cannot be written in braces"
    }
    dict set references $clock $pin

    # Distance from the mean, for the log. The means come first, because
    # measuring them brings the arrivals up to date after the SDC.
    set means [lmap corner $corners {mean_clock_arrival $clock $corner}]
    set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set distances {}
    foreach corner $corners mean $means {
        set distance [expr {[dict get $arrivals $clock $corner] * 1e12 - $mean * 1e3}]
        lappend distances [format "%+.1f ps at %s" $distance $corner]
    }
    dict set offsets $clock [join $distances {, }]
}

# ---------------------------------------------------------------- view text
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file

set view [file tail $::env(VIEW_OUT)]
set named [expr {[llength $corners] > 1 ? "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end]" : $corners}]
set lines {}
set after_source 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        if {$sourced ne "/opt/signoff/sdc.tcl"} {
            stop "the constraints source $sourced, which the view cannot carry"
        }
        set after_source 1
        continue
    }
    if {$after_source && [string trim $line] eq ""} {
        set after_source 0
        continue
    }
    set after_source 0

    regsub {^# \S+\.sdc :} $line "# $view :" line

    if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent variable clock]} {
        if {![dict exists $references $clock]} {
            stop "the helper named no register for $clock"
        }
        lappend lines "${indent}# $clock reference: the register clock pin nearest the mean arrival"
        lappend lines "${indent}# at the $named corners together"
        lappend lines "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
        continue
    }
    lappend lines $line
}
set text [join $lines "\n"]

foreach word {at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} {
        stop "$word is left in the view"
    }
}

set file [open $::env(VIEW_OUT) w]
puts -nonewline $file $text
close $file
dict for {clock pin} $references {
    puts "sdc_view: $clock from $pin, [dict get $offsets $clock] from the mean"
}
puts "sdc_view: wrote $view from [file tail $::env(VIEW_SDC)] ([join $corners {, }] corners, $parasitics)"
