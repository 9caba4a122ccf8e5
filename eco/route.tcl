source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db [file join $results eco_2_repair.odb]
set ::clock_tree_built 1
read_mode_setup
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set reports [file join $results reports]
set summary [file join $reports eco_summary.rpt]

# wires of every net whose pins are new, resized or moved are taken off
set touched {}
foreach inst [changed_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note $summary "nets with changed pins: [dict size $touched], wires taken off: $destroyed"

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $reports eco_congestion.rpt]
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report} message]
    || [file exists $congestion_report]} {
    note $summary "global route overflows $message"
    exit 1
}
set antenna_count [check_antennas -report_file [file join $reports eco_antenna_global.rpt]]
note $summary "antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
    exit 1
}

set drc_report [file join $reports eco_route_drc.rpt]
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    note $summary "detailed routing stopped: $message"
    exit 1
}
note $summary "router violations: [drt::detailed_route_num_drvs]"
note $summary "antenna violations: [check_antennas -report_file [file join $reports eco_antenna.rpt]]"

check_placement -verbose
save_stage eco_3_route
