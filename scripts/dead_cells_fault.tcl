# ============================================================================
# dead_cells_fault.tcl : signal buffer left driving nothing
# ============================================================================

# openroad -exit scripts/dead_cells_fault.tcl, with FAULT_ODB (database),
# FAULT_OUT (database written) and FAULT_PLANTED (file that names the
# buffer) in the environment.

foreach name {FAULT_ODB FAULT_OUT FAULT_PLANTED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  cannot plant the dead-cell fault: $name is not set"
        exit 1
    }
}
if {![file readable $::env(FAULT_ODB)] || [catch {read_db $::env(FAULT_ODB)} message]} {
    puts "FAIL  cannot plant the dead-cell fault: cannot read $::env(FAULT_ODB)"
    exit 1
}
if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
    puts "FAIL  cannot plant the dead-cell fault: $::env(FAULT_ODB) holds no block"
    exit 1
}

# ---------------------------------------------------------------- buffer
# The first signal buffer by name whose output net reaches a cell input and
# no port. A port on that net would keep the buffer loaded after the move.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [list [string map {\\ ""} [$inst getName]] $inst]
    }
}

set planted ""
foreach entry [lsort -index 0 $buffers] {
    lassign $entry name inst
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$input_net in {"" NULL} || $output_net in {"" NULL} || $input_net eq $output_net} {
        continue
    }
    if {[$output_net getSigType] eq "CLOCK" || [llength [$output_net getBTerms]]} {
        continue
    }
    set loads {}
    set cell_loads 0
    foreach iterm [$output_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        if {[[$load getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr cell_loads
        }
    }
    if {$cell_loads} {
        set planted [list $name $inst $input_net $output_net $loads]
        break
    }
}
if {$planted eq ""} {
    puts "FAIL  cannot plant the dead-cell fault: no sg13g2_buf_* drives a cell input on a signal net"
    exit 1
}

# ---------------------------------------------------------------- loads moved
lassign $planted name inst input_net output_net loads
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
}

set file [open $::env(FAULT_PLANTED) w]
puts $file $name
close $file
puts "dead_cells_fault.tcl: [llength $loads] loads of $name moved from\
    [string map {\\ ""} [$output_net getName]] to [string map {\\ ""} [$input_net getName]]"

write_db $::env(FAULT_OUT)
