source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on the signal layers take about 7% of the M5 and M6 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps carry the M6 straps up to M8, so that no via stack lands M6 or M7 wider than their rules allow
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# upper mesh, free of signals
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The vias above M6 are pitched by hand, because the generated arrays break the V6, V7 and V8
# spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# Each memory draws several milliwatts through its M4 bars. Over each one the macro grid has M5
# straps at five times the core's density, M6 straps at five times and M7 straps at two and a half
# times, each tied to the layer above, so that the memory's current reaches the M8 straps within a
# few micrometres; the core's M6 and M7 straps alone carried it up to 8 um sideways (runs/006).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
