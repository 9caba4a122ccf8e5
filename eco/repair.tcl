source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db [file join $results eco_1_swap.odb]
set ::clock_tree_built 1
read_mode_setup
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $eco_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set reports [file join $results reports]
set summary [file join $reports eco_summary.rpt]

# global routes of every net, for the repair's wire estimates
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $reports eco_congestion.rpt]
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report} message]
    || [file exists $congestion_report]} {
    note $summary "global route overflows before repair $message"
    exit 1
}
estimate_parasitics -global_routing
report_corner_timing "eco, global route, before repair" $summary

# The resizer legalizes its new buffers as it goes and may shift a neighbour by a site, so the
# clock tree is locked through the repair to keep its places.
set tree {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend tree $inst
        }
    }
}

# repair on the updated kit, with the banned masters kept out
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# memory inputs to a wider hold margin, in this session only
set memory_uncertainty [expr {$constraints_hold_uncertainty + $memory_hold_limit + $memory_hold_allowance - $hold_margin}]
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $memory_uncertainty [get_pins [memory_clock_pins]]
}
repair_timing -hold -hold_margin $hold_margin
place_only [changed_instances]
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]
    || [file exists $congestion_report]} {
    note $summary "global route overflows after repair $message"
    exit 1
}

foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $constraints_hold_uncertainty [get_pins [memory_clock_pins]]
}
foreach inst $tree {
    $inst setPlacementStatus PLACED
}
note $summary "clock tree cells kept in place: [llength $tree]"
estimate_parasitics -global_routing
report_corner_timing "eco, global route, after repair" $summary
note $summary "instances changed since the frozen layout: [llength [changed_instances]]"
note $summary [format "utilization after repair %.1f %%" [utilization]]
save_stage eco_2_repair
