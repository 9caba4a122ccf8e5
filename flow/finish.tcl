source [file join [file dirname [info script]] settings.tcl]

load_corner_stage 8_route
set ::clock_tree_built 1
read_mode_setup
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports

# views, written ahead of extraction, which drops the router's patches
save_stage 9_final
write_def [file join $results final.def]
write_verilog -remove_cells {TAPCELL* FILLER*} [file join $results ${design}_final.v]

# extracted parasitics, read for each scene
set spef [file join $results ${design}_final.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
}

set summary [file join $reports final_summary.rpt]
file delete $summary
report_corner_timing "final, extracted" $summary
set report [open $summary a]
puts $report [format "utilization %.1f %%" [utilization]]
close $report
puts [read [open $summary]]

# paths and limits by scene
foreach scene [sta::scenes] {
    set paths [file join $reports final_timing_[$scene name].rpt]
    report_checks -scenes [$scene name] -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
    report_checks -scenes [$scene name] -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_drv.rpt]

set clock_report [file join $reports final_clock.rpt]
file delete $clock_report
foreach corner [dict keys $corner_processes] {
    report_clock_latency -corner $corner -digits 1 >> $clock_report
    report_clock_skew -corner $corner -digits 1 >> $clock_report
}
