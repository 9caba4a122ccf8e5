source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
read_timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legal places
detailed_placement
optimize_mirroring
check_placement -verbose

# every cell on the rails
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_detail_place
write_verilog -remove_cells {TAPCELL*} [file join $results ${design}_placed.v]
