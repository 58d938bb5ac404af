# ============================================================================
# plant_fault.tcl : copy of the RTL with one planted fault
# ============================================================================

# usage: tclsh plant_fault.tcl FAULT SOURCE_FOLDER COPY_FOLDER

# ---------------------------------------------------------------- faults
# Each edit names a file, the text that must occur in it exactly once, and
# its replacement.
set faults {
    window-slot {
        mme_window.v    {".enable      (~stall)," ".enable      (1'b1),"}
    }
    unknown-unit {
        mme_solver.v    {"module mme_solver (" "module mme_solver_spare ("}
        berneray_mme.v  {"mme_solver u_solver" "mme_solver_spare u_solver"}
    }
}

lassign $argv fault source copy

if {[llength $argv] != 3 || ![dict exists $faults $fault]} {
    puts stderr "usage: tclsh plant_fault.tcl FAULT SOURCE_FOLDER COPY_FOLDER"
    puts stderr "faults: [dict keys $faults]"
    exit 2
}

# ---------------------------------------------------------------- copy
file delete -force $copy
file mkdir [file dirname $copy]
file copy $source $copy

# ---------------------------------------------------------------- edits
foreach {name edit} [dict get $faults $fault] {
    lassign $edit before after
    set path [file join $copy $name]
    set handle [open $path r]
    set text [read $handle]
    close $handle

    set count [regexp -all -- "***=$before" $text]
    if {$count != 1} {
        puts stderr "plant_fault: '$before' occurs $count times in $path, not once"
        exit 1
    }

    set handle [open $path w]
    puts -nonewline $handle [string map [list $before $after] $text]
    close $handle
    puts "plant_fault: $fault in $path"
}
