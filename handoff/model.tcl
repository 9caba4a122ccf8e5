source [file join [file dirname [info script]] .. flow settings.tcl]

set process $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)

read_lefs
foreach file [corner_libraries $process] {
    read_liberty $file
}
read_def $::env(HANDOFF_DEF)

# The constraints go ahead of the parasitics, because a load set after read_spef is timed wrongly until
# the parasitics are read again.
read_sdc [file join $work ${design}_func_model.sdc]
read_spef [file join $views ${design}_$process.spef]

write_timing_model -library_name ${design}_$process -cell_name $design [file join $views ${design}_$process.lib]

# mean clock arrival at the registers, midway between early and late, as the port budgets count it
proc mean_arrival {clock} {
    global macro_masters
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    return [list [expr {$total / $count}] $count]
}

set clocks {clk pclk}
foreach clock $clocks {
    set from_pin($clock) [mean_arrival $clock]
}

# again with the constraints' drivers on the clock ports, as the hand-off constraints time the block
read_sdc [file join $work clock_drivers.sdc]
set report [open [file join $work clock_$process.txt] w]
foreach clock $clocks {
    lassign $from_pin($clock) pin_mean count
    lassign [mean_arrival $clock] driven_mean
    puts $report [format "%s %s %.1f %.1f %d" $clock $process $pin_mean $driven_mean $count]
}
close $report
