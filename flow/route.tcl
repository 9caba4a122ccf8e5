source [file join [file dirname [info script]] settings.tcl]

load_corner_stage 7_cts
set ::clock_tree_built 1
read_mode_setup
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports
set summary [file join $reports route_summary.rpt]
file delete $summary

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes the congestion report only where gcells overflow.
set congestion_report [file join $reports congestion.rpt]
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]
    || [file exists $congestion_report]} {
    note $summary "global route overflows, so detailed routing is not started $message"
    note $summary "congested places are listed in $congestion_report"
    exit 1
}
note $summary "global route without overflow"

estimate_parasitics -global_routing
report_corner_timing "global route, before repair" $summary

# repair on global routes
global_route -start_incremental
# slew on routed estimates: the scan enable tree's upper levels missed the 320 ps limit after routing
repair_design -slew_margin 10
hold_scan_enable_sizes 1
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold
hold_scan_enable_sizes 0
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]
    || [file exists $congestion_report]} {
    note $summary "global route overflows after repair $message"
    exit 1
}
estimate_parasitics -global_routing
report_corner_timing "global route, after repair" $summary
note $summary [format "utilization after repair %.1f %%" [utilization]]

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so a violation here stops the run.
set antenna_count [check_antennas -report_file [file join $reports antenna_global.rpt]]
note $summary "antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
    exit 1
}

# detailed route
set drc_report [file join $reports route_drc.rpt]
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    note $summary "detailed routing stopped: $message"
    exit 1
}
note $summary "router violations: [drt::detailed_route_num_drvs]"
note $summary "antenna violations: [check_antennas -report_file [file join $reports antenna.rpt]]"

# A level with a memory hold target judges its memory inputs once more on the extracted detailed routes,
# because the repair above worked on global-route estimates: one input came out 15 ps under its estimate
# there, more than the routing allowance, where its write data wire crosses the memory between its two
# memories. Each input still under the target and the fix margin takes a hold buffer, and the nets that
# the buffers touch are routed again.
if {$level_memory_hold ne ""} {
    set spef [file join $results 8_route_memory_hold.spef]
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
    if {[add_memory_hold_buffers $summary $level_memory_hold] > 0} {
        if {[catch {global_route -congestion_report_file $congestion_report} message]
            || [file exists $congestion_report]} {
            note $summary "global route overflows after the memory hold buffers $message"
            exit 1
        }
        if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            note $summary "detailed routing of the memory hold buffers stopped: $message"
            exit 1
        }
        note $summary "router violations after the memory hold buffers: [drt::detailed_route_num_drvs]"
        note $summary "antenna violations: [check_antennas -report_file [file join $reports antenna.rpt]]"
    }
}

# fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose

set units [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set row_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set row_cell_area [expr {$row_cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
note $summary [format "rows %.1f um2, cells and fill %.1f um2 (%.2f %%)" \
    [expr {$row_area / $units / $units}] [expr {$row_cell_area / $units / $units}] \
    [expr {100.0 * $row_cell_area / $row_area}]]

save_stage 8_route
