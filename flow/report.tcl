source [file join [file dirname [info script]] settings.tcl]

load_stage 6_detail_place
read_timing_setup
estimate_parasitics -placement
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set reports [file join $results reports]
file mkdir $reports

# setup at the slow corner, ideal clocks
report_wns -digits 1 > [file join $reports timing_setup.rpt]
report_tns -digits 1 >> [file join $reports timing_setup.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> [file join $reports timing_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports timing_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports drv.rpt]

set summary [open [file join $reports summary.rpt] w]
puts $summary [format "worst setup slack  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total setup slack  %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# area and cell counts
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $db_units / $db_units}]
foreach kind {cells taps macros flops scan_flops slvt buffers} {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
    if {[$master isBlock]} {
        set kinds macros
    } elseif {[string match TAPCELL* $name]} {
        set kinds taps
    } else {
        set kinds cells
        if {[string match *_SL $name]} {
            lappend kinds slvt
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            lappend kinds flops
        }
        if {[string match SDF* $name]} {
            lappend kinds scan_flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            lappend kinds buffers
        }
    }
    foreach kind $kinds {
        incr count($kind)
        set area($kind) [expr {$area($kind) + $cell_area}]
    }
}
puts $summary [format "core area          %8.1f um2" $core_area]
puts $summary [format "cells              %8d  %8.1f um2" $count(cells) $area(cells)]
puts $summary [format "flops              %8d  (%d scan)" $count(flops) $count(scan_flops)]
puts $summary [format "buffers            %8d" $count(buffers)]
puts $summary [format "taps               %8d  %8.1f um2" $count(taps) $area(taps)]
puts $summary [format "macros             %8d  %8.1f um2" $count(macros) $area(macros)]
puts $summary [format "utilization        %8.1f %%  (cells and macros)" \
    [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]]
puts $summary [format "slvt share         %8.1f %%  of cells" [expr {100.0 * $count(slvt) / $count(cells)}]]

# worst paths by unit, with their logic depth
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[get_property $pin is_port]} {
        return port
    }
    return top
}

puts $summary "\nworst setup paths"
puts $summary [format "%8s %5s  %-14s %-14s %s" slack depth from to "start -> end"]
set seen {}
set unit_worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set depth [expr {[get_property $start is_port] ? 0 : -1}]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    if {![dict exists $unit_worst [unit_of $end]]} {
        dict set unit_worst [unit_of $end] [list $slack $depth]
    }
    set key "[unit_of $start] [unit_of $end]"
    if {[dict exists $seen $key] && [dict get $seen $key] >= 3} {
        continue
    }
    dict incr seen $key
    puts $summary [format "%8.1f %5d  %-14s %-14s %s -> %s" $slack $depth \
        [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
puts $summary "\nworst setup slack by the endpoint's unit"
dict for {unit worst} $unit_worst {
    puts $summary [format "%-14s %8.1f ps, depth %d" $unit {*}$worst]
}
close $summary
puts [read [open [file join $reports summary.rpt]]]
