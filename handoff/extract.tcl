source [file join [file dirname [info script]] .. flow settings.tcl]

set process $::env(HANDOFF_CORNER)

read_lefs
read_def $::env(HANDOFF_DEF)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef [file join $::env(HANDOFF_VIEWS) ${design}_$process.spef]
