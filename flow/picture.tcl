source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_def [file join $results 6_detail_place.def]

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# cells, macros and pins, with the supply grid hidden
save_image -resolution [expr {$die_width / 1000.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PNR_PICTURE)
