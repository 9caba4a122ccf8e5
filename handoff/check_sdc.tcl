source [file join [file dirname [info script]] .. flow settings.tcl]

set sdc $::env(CHECK_SDC)
set failures 0
proc verdict {item passed detail} {
    global failures
    puts [format "%s %-8s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# routed netlist at SS, without the layout
foreach file [corner_libraries SS] {
    read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set sourced [lsearch -all -inline -regexp $lines {^\s*source\M}]
verdict source [expr {$sourced eq {}}] [expr {$sourced eq {} \
    ? "$sdc sources no file" : "$sdc sources a file: [lindex $sourced 0]"}]

# Sourcing is refused from here on, as on a machine without the sign-off command's helper file.
rename source {}
proc source {args} {
    error "source refused: [lindex $args end]"
}

sta::redirect_string_begin
set broken [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$broken} {
    verdict read 0 "read_sdc stopped: $message"
} elseif {[regexp -line {^(Warning|Error).*$} $messages first]} {
    verdict read 0 "read_sdc warned: $first"
} else {
    verdict read 1 "read_sdc read [llength $lines] lines without a warning"
}

# The report must equal the one of the committed constraints on the layout.
set report $::env(CHECK_REPORT)
check_setup -verbose > $report
set stream [open $report]
set found [read $stream]
close $stream
set stream [open $::env(CHECK_REFERENCE)]
set expected [read $stream]
close $stream
verdict setup [expr {$found eq $expected}] [expr {$found eq $expected \
    ? "check_setup reports the same as for the committed constraints ([llength [split [string trim $found] \n]] lines)" \
    : "check_setup differs from $::env(CHECK_REFERENCE): see $report"}]

if {$failures > 0} {
    exit 1
}
