source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db [file join $results eco_3_route.odb]
set ::clock_tree_built 1
read_mode_setup
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $results reports]
set summary [file join $reports eco_summary.rpt]

# detailed routes extracted by the updated rules
set spef [file join $results eco_3_route.spef]
extract_parasitics -ext_model_file $kit_rules
write_spef $spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
}

# The repair's global-route estimates came out up to 10 ps high at some memory inputs once
# extracted, so each input still under the limit and a margin gets one hold buffer at the pin.
if {[add_memory_hold_buffers $summary $memory_hold_limit] > 0} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set congestion_report [file join $reports eco_hold_congestion.rpt]
    file delete $congestion_report
    if {[catch {global_route -congestion_report_file $congestion_report} message]
        || [file exists $congestion_report]} {
        note $summary "global route overflows after the memory hold buffers $message"
        exit 1
    }
    set drc_report [file join $reports eco_hold_drc.rpt]
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        note $summary "detailed routing of the memory hold buffers stopped: $message"
        exit 1
    }
    note $summary "router violations after the memory hold buffers: [drt::detailed_route_num_drvs]"
    note $summary "antenna violations: [check_antennas -report_file [file join $reports eco_hold_antenna.rpt]]"
}

# frozen fill back in place wherever no cell of the ECO covers any of its sites
set first_row [lindex [$block getRows] 0]
set row_step [[$first_row getSite] getHeight]
set site_step [[$first_row getSite] getWidth]
set origin [lindex [$first_row getOrigin] 0]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set first [expr {([$box xMin] - $origin) / $site_step}]
    set last [expr {([$box xMax] - $origin - 1) / $site_step}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        for {set site $first} {$site <= $last} {incr site} {
            set occupied($y,$site) 1
        }
    }
}
set restored 0
set dropped 0
dict for {name place} [read_start_places] {
    lassign $place master x y orient
    if {![string match FILLER* $master]} {
        continue
    }
    set cell [$db findMaster $master]
    set first [expr {($x - $origin) / $site_step}]
    set last [expr {($x + [$cell getWidth] - $origin - 1) / $site_step}]
    set free 1
    for {set site $first} {$site <= $last} {incr site} {
        if {[info exists occupied($y,$site)]} {
            set free 0
            break
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
note $summary "frozen fill kept: $restored, taken out under ECO cells: $dropped"

# new fill only in the gaps left, under names of its own
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
save_stage eco_4_hold
