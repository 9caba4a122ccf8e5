source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set insertion_limit $clock_insertion_limit
if {[info exists ::env(CHECK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CHECK_INSERTION_LIMIT)
}
set skew_limit $clock_skew_limit
# the level's extraction rules (the kit update's where the level has one), or those given
set rules $extraction_rules
if {[info exists ::env(CHECK_RULES)]} {
    set rules $::env(CHECK_RULES)
}
if {[info exists ::env(CHECK_SKEW_LIMIT)]} {
    set skew_limit $::env(CHECK_SKEW_LIMIT)
}

set failures 0
proc verdict {item passed detail} {
    global failures
    puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# layout of one corner, extracted afresh
if {[catch {
    read_lefs
    foreach file [corner_libraries [dict get $corner_processes $corner]] {
        read_liberty $file
    }
    read_def $::env(CHECK_DEF)
    read_timing_setup
    set_propagated_clock [all_clocks]
    set spef [file join $results check_clock_$corner.spef]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
} message]} {
    puts "FAIL layout           cannot time $::env(CHECK_DEF) at $corner: $message"
    exit 1
}

# clock pins of every register and macro
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin $macro_clock_pins {
            lappend sinks [get_pins [string map {\\ {}} [$inst getName]]/$pin]
        }
    }
}

# The insertion delay of a pin is taken midway between its early and late arrival, so that
# the derates for on-chip variation cancel.
set unclocked {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend arrivals [get_full_name $clocks] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
verdict clocked/$corner [expr {$unclocked eq {}}] [expr {$unclocked eq {} \
    ? "[llength $sinks] register and macro clock pins, each on one clock" \
    : "[llength $unclocked] pins without exactly one clock, such as [lindex $unclocked 0]"}]

foreach clock {clk pclk} {
    if {![dict exists $arrivals $clock]} {
        verdict insertion/$clock 0 "$corner: no register on $clock"
        verdict skew/$clock 0 "$corner: no register on $clock"
        continue
    }
    set pins [lsort -real -index 0 [dict get $arrivals $clock]]
    set total 0.0
    foreach entry $pins {
        set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $pins 0] earliest first_pin
    lassign [lindex $pins end] latest last_pin
    set mean [expr {$total / [llength $pins]}]
    verdict insertion/$clock [expr {$latest <= $insertion_limit}] \
        [format "%s: max %.1f ps, mean %.1f ps over %d pins, limit %s ps; latest %s" \
            $corner $latest $mean [llength $pins] $insertion_limit $last_pin]
    verdict skew/$clock [expr {$latest - $earliest <= $skew_limit}] \
        [format "%s: %.1f ps (%.1f to %.1f), limit %s ps; earliest %s" \
            $corner [expr {$latest - $earliest}] $earliest $latest $skew_limit $first_pin]
}

if {$failures > 0} {
    exit 1
}
