source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)

read_lefs
read_corner_libraries
read_def $::env(HANDOFF_DEF)
dict for {corner process} $corner_processes {
    read_spef -corner $corner [file join $views ${design}_$process.spef]
}

# The constraints take their port budgets' reference pins from the propagated tree at both corners, so the
# tree is declared built before they are read, and the timer writes them out with every value resolved.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp [file join $views ${design}_$mode.sdc]

# reference for the reading check
check_setup -verbose > [file join $::env(HANDOFF_WORK) check_setup_$mode.ref]
