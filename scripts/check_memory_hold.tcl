source [file join [file dirname [info script]] .. flow settings.tcl]

set corner fast
set limit $::env(CHECK_HOLD_LIMIT)
# the level's extraction rules (the kit update's where the level has one), or those given
set rules $extraction_rules
if {[info exists ::env(CHECK_RULES)]} {
    set rules $::env(CHECK_RULES)
}

set failures 0
proc verdict {item passed detail} {
    global failures
    puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# One corner a session: with the slow one loaded too, the fast scenes could take slow delays.
if {[catch {
    read_lefs
    set libraries [corner_libraries [dict get $corner_processes $corner]]
    foreach file $libraries {
        read_liberty $file
    }
    read_def $::env(CHECK_DEF)
    set ::clock_tree_built 1
    read_sdc -mode func $::env(PNR_SDC)
    read_sdc -mode shift $shift_sdc
    # In shift the constraints hold scan_en, and so every clock gate's test enable, at 1, and the timer
    # then passes no clock through the gate, which leaves the registers behind it without a clock. The
    # gate is open either way and its clock arc is the same, so in shift the test enables are taken
    # at 0 with the gates' enables free, and the registers behind them are timed.
    set gate_sdc [file join $results check_memory_hold_gates.sdc]
    set file [open $gate_sdc w]
    puts $file {set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {name == SE}]}
    close $file
    read_sdc -mode shift $gate_sdc
    set scenes [list func_$corner shift_$corner]
    foreach scene $scenes mode {func shift} {
        define_scene $scene -mode $mode -liberty $libraries
    }
    source $layer_rc_file
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set spef [file join $results check_memory_hold_$corner.spef]
    # a SPEF of this layout from an earlier run of the check, where given
    if {[info exists ::env(CHECK_SPEF)]} {
        set spef $::env(CHECK_SPEF)
    } else {
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    }
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
} message]} {
    puts "FAIL layout              cannot time $::env(CHECK_DEF) at $corner: $message"
    exit 1
}

# data inputs of every memory: all input pins but the clocks
set pins {}
set pin_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ni $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            set pin [string map {\\ {}} [$inst getName]]/$name
            lappend pins $pin
            dict set pin_nets $pin [$iterm getNet]
        }
    }
}
if {$pins eq {}} {
    verdict pins 0 "no memory input pin in $::env(CHECK_DEF)"
    exit 1
}

# worst hold slack of each pin in each mode, from the endpoint table of the timer
set table [file join $results memory_hold_$corner.rpt]
file delete $table
foreach scene $scenes mode {func shift} {
    set raw [file join $results memory_hold_$scene.txt]
    report_checks -scenes $scene -path_delay min -to [get_pins $pins] \
        -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1 -format end -digits 2 > $raw
    set file [open $raw]
    set lines [read $file]
    close $file
    set slacks {}
    foreach line [split $lines "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\((?:VIOLATED|MET)\))?\s*$} \
                $line -> pin required arrival slack]} {
            dict set slacks $pin $slack
        }
    }
    set report [open $table a]
    puts $report "# $mode at $corner: pin, hold slack in ps"
    set missing {}
    set tied 0
    set under {}
    set worst {}
    foreach pin $pins {
        if {![dict exists $slacks $pin]} {
            # only a pin driven by a tie cell may go without a hold check
            set driver [net_driver [dict get $pin_nets $pin]]
            if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                incr tied
            } else {
                lappend missing $pin
            }
            continue
        }
        set slack [dict get $slacks $pin]
        puts $report "$pin $slack"
        if {$slack < $limit} {
            lappend under $pin
        }
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    close $report
    verdict timed/$mode [expr {$missing eq {}}] [expr {$missing eq {} \
        ? "[dict size $slacks] memory input pins with a hold check, $tied tied to a constant" \
        : "[llength $missing] of [llength $pins] memory input pins without a hold check, such as [lindex $missing 0]"}]
    if {$worst eq {}} {
        verdict hold/$mode 0 "no slack read at $corner"
        continue
    }
    verdict hold/$mode [expr {$under eq {}}] [format "%s: worst %.1f ps at %s, %d of %d pins under %s ps" \
        $corner {*}$worst [llength $under] [dict size $slacks] $limit]
}

if {$failures > 0} {
    exit 1
}
