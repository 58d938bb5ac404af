# ============================================================================
# extract.tcl : parasitics of the final database for the hand-off views
# ============================================================================

foreach name {EXTRACT_ODB EXTRACT_RULES EXTRACT_TECH_LEF EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract: $name is not set"
        exit 1
    }
}
foreach file [list $::env(EXTRACT_ODB) $::env(EXTRACT_RULES) $::env(EXTRACT_TECH_LEF)] {
    if {![file readable $file]} {
        puts "extract: cannot read $file"
        exit 1
    }
}

read_db $::env(EXTRACT_ODB)

# ---------------------------------------------------------------- via resistance
# The platform's layer settings leave 2 ohms on every via in the database,
# and the rules hold none. Set each cut layer back to the technology LEF's
# value (20 ohms on Via1 to Via4), as sign-off does before it extracts.
set tech [ord::get_db_tech]
set layer_name ""
set tech_lef [open $::env(EXTRACT_TECH_LEF)]
foreach line [split [read $tech_lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([-\d.eE+]+)\s*;} $line -> ohms]} {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
            puts [format "extract: %-8s %6.2f ohm a cut" $layer_name $ohms]
        }
    }
}
close $tech_lef

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
    puts "extract: no routed net to extract in $::env(EXTRACT_ODB)"
    exit 1
}
puts "extract: wrote $::env(EXTRACT_SPEF)"
