# ============================================================================
# memory_members.tcl : each memory's own registers, as placement found them
# ============================================================================

read_db $::env(MEMBERS_ODB)
source [file join [file dirname [info script]] .. flow memory_ports.tcl]

set out [open $::env(MEMBERS_OUT) w]
set count 0
foreach entry [memory_registers] {
    lassign $entry macro register pin_x
    puts $out [list [$macro getName] [$register getName] $pin_x]
    incr count
}
close $out
if {$count == 0} {
    puts "memory_members.tcl: no memory register found"
    exit 1
}
puts "memory_members.tcl: $count memory registers written to $::env(MEMBERS_OUT)"
