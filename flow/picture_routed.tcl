source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_def [file join $results final.def]

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# signal and clock wires over the cells, with the supply grid and fill hidden
save_image -resolution [expr {$die_width / 1000.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PNR_PICTURE)
