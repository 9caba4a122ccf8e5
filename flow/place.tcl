source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan_swap
read_timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Cells spread to a density a little above the starting utilization, which keeps the
# channels between macros open for their pins.
global_placement -timing_driven -density 0.62

save_stage 4_place
