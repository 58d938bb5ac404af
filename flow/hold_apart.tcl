# ============================================================================
# hold_apart.tcl : hold delays off the setup-critical loads
# ============================================================================

# The hold repair puts one delay cell at a driver for all of its loads
# that miss hold, so a scan input or a short path can hang a delay on a
# load that also starts a long path: in run signoff_seventh a delay cell
# of 0.64 ns behind u_engine/u_sequencer/candidate[1], put in for the scan
# input of the next flop of the chain, began the worst setup path. Each
# delay cell whose output has less than hold_setup_floor of setup slack is
# taken out again, and the hold repair then runs without leave to break
# setup and with that floor as its setup margin, so that it mends those
# holds further down their paths, at the loads that have setup to spare.

set hold_setup_floor 0.5

proc tight_delay_cells {floor} {
    set found {}
    foreach inst [get_cells -quiet *] {
        if {![string match sg13g2_dlygate* [get_property $inst ref_name]]} {
            continue
        }
        set out [get_pins -of_objects $inst -filter "direction == output"]
        if {[get_property $out slack_max] < $floor} {
            lappend found [get_full_name $inst]
        }
    }
    return $found
}

proc hold_apart {floor} {
    set tight [tight_delay_cells $floor]
    foreach name $tight {
        puts "hold_apart.tcl: $name taken out"
        remove_buffers [get_cells $name]
    }
    puts [format "hold_apart.tcl: %d delay cells under %.2f ns of setup slack taken out" [llength $tight] $floor]
    return [llength $tight]
}
