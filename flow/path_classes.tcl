source [file join [file dirname [info script]] settings.tcl]

set stage 6_detail_place
if {[info exists ::env(PATH_STAGE)] && $::env(PATH_STAGE) ne ""} {
    set stage $::env(PATH_STAGE)
}
set path_count 100
if {[info exists ::env(PATH_COUNT)] && $::env(PATH_COUNT) ne ""} {
    set path_count $::env(PATH_COUNT)
}
if {![string is integer -strict $path_count] || $path_count < 1} {
    puts "error: PATH_COUNT must be a positive integer, not '$path_count'"
    exit 1
}
set report_file [file join $results reports path_classes.rpt]
if {[info exists ::env(PATH_REPORT)] && $::env(PATH_REPORT) ne ""} {
    set report_file $::env(PATH_REPORT)
}

# stage at the slow corner, ideal clocks
# openroad cannot read the .odb that the layout tool writes, so the stage is read from its DEF
set def_file [file join $results $stage.def]
if {[catch {
    if {![file exists $def_file]} {
        error "$def_file does not exist"
    }
    read_lefs
    read_libraries
    read_def $def_file
    read_timing_setup
    estimate_parasitics -placement
    set clock [get_clocks clk]
} message]} {
    puts "error: cannot load stage $stage: $message"
    exit 1
}
if {[llength $clock] != 1} {
    puts "error: stage $stage has no clock clk"
    exit 1
}

proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_cells -of_objects $pin]
}

proc unit_of {pin} {
    set inst [instance_of $pin]
    if {$inst eq ""} {
        return port
    }
    set name [get_full_name $inst]
    if {[string first / $name] < 0} {
        return top
    }
    return [lindex [split $name /] 0]
}

proc register_stem {pin} {
    set inst [instance_of $pin]
    set name [get_full_name [expr {$inst eq "" ? $pin : $inst}]]
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    return $name
}

# The points of a path begin at the register output. To count its clock-to-output arc, the
# launch edge is read from the tag of the start, and any ideal latency is added to it.
proc launch_time {path_end} {
    set tag [[[$path_end path] start_path] tag]
    if {![regexp { ([\^v]) clk_src } $tag -> edge]} {
        error "no launch edge in the tag '$tag'"
    }
    set waveform [[get_property $path_end startpoint_clock] waveform]
    set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
    return [sta::time_sta_ui [expr {$edge_time + [$path_end source_clk_latency]}]]
}

# worst endpoints of clk, one path each
set path_ends [find_timing_paths -path_delay max -path_group clk -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
    puts "error: no setup paths of clk in stage $stage"
    exit 1
}

set rows {}
foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    set start_is_port [get_property $start is_port]

    # wire delay and depth, point by point
    if {$start_is_port} {
        set launch [get_property [lindex $points 0] arrival]
    } else {
        set launch [launch_time $path_end]
    }
    set wire_delay 0.0
    set depth 0
    set counted [instance_of $start]
    set macro -
    for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [instance_of $pin]
        if {$inst ne "" && [get_property $inst ref_name] in $macro_masters} {
            set macro macro
        }
        set is_output [expr {$inst ne "" && [get_property $pin direction] eq "output"}]
        # a full adder passes through two of its own outputs (CON, then SN), and counts once
        if {$is_output && $inst ne $counted} {
            incr depth
            set counted $inst
        }
        # The step out of an input port is counted as cell delay, as report_checks shows it,
        # because it is the driving cell's and the port buffer sits at the port.
        if {!$is_output && ($index > 1 || ($index == 1 && !$start_is_port))} {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set path_delay [expr {$previous - $launch}]
    set wire_share [expr {$path_delay > 0 ? 100.0 * $wire_delay / $path_delay : 0.0}]

    lappend rows [list [get_property $path_end slack] $depth [unit_of $start] [unit_of $end] \
        [get_full_name $start] [get_full_name $end] $wire_share $macro [register_stem $end]]
}

# classes: start unit, end unit, endpoint register
set classes [dict create]
foreach row $rows {
    lassign $row slack depth start_unit end_unit start end wire_share macro stem
    set key [list $start_unit $end_unit $stem]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack $depth $depth 0.0 -]
    }
    lassign [dict get $classes $key] count worst shallow deep wire_total class_macro
    if {$macro eq "macro"} {
        set class_macro macro
    }
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {min($shallow, $depth)}] \
        [expr {max($deep, $depth)}] [expr {$wire_total + $wire_share}] $class_macro]
}
set summary {}
dict for {key class} $classes {
    lassign $class count worst shallow deep wire_total class_macro
    lappend summary [list {*}$key $count $worst $shallow $deep [expr {$wire_total / $count}] $class_macro]
}
set summary [lsort -real -index 4 $summary]

# report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "setup paths of clk in $stage, slow corner, ideal clocks, the worst path of each endpoint"
puts $report [format "%d paths, %d classes\n" [llength $rows] [llength $summary]]
puts $report [format "%8s %5s %6s %-5s  %-12s %-12s %s" slack depth wire% macro "start unit" "end unit" "start -> end"]
foreach row $rows {
    lassign $row slack depth start_unit end_unit start end wire_share macro
    puts $report [format "%8.1f %5d %6.1f %-5s  %-12s %-12s %s -> %s" \
        $slack $depth $wire_share $macro $start_unit $end_unit $start $end]
}

set header [format "%5s %8s %7s %6s %-5s  %-12s %-12s %s" \
    paths worst depth wire% macro "start unit" "end unit" "endpoint register"]
puts $report "\nclasses by worst slack"
puts $report $header
puts $header
foreach class $summary {
    lassign $class start_unit end_unit stem count worst shallow deep wire_share macro
    set line [format "%5d %8.1f %7s %6.1f %-5s  %-12s %-12s %s" \
        $count $worst $shallow-$deep $wire_share $macro $start_unit $end_unit $stem]
    puts $report $line
    puts $line
}
close $report
puts "wrote $report_file"
