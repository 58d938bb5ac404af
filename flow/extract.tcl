# ============================================================================
# extract.tcl : parasitics of the final database for the hand-off views
# ============================================================================

# openroad -exit flow/extract.tcl, with EXTRACT_ODB, EXTRACT_RULES (the
# kit's OpenRCX rules) and EXTRACT_SPEF in the environment. The kit gives
# one set of extraction rules, so one SPEF serves every corner.

foreach name {EXTRACT_ODB EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract: $name is not set"
        exit 1
    }
}
foreach file [list $::env(EXTRACT_ODB) $::env(EXTRACT_RULES)] {
    if {![file readable $file]} {
        puts "extract: cannot read $file"
        exit 1
    }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
