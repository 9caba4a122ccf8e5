source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(HANDOFF_VIEWS)

# the libraries give the netlist the macros' pin order of their timing views
read_lefs
foreach file [corner_libraries SS] {
    read_liberty $file
}
read_def $::env(HANDOFF_DEF)

# abstract
# Every layer that the block uses is blocked over the whole outline, so the abstract holds only the outline,
# the pins and the set of layers, and an ECO that keeps those writes the same file.
write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_WORK) $design.lef]

# netlist
write_verilog -remove_cells {TAPCELL* FILLER*} [file join $views $design.v]
