source [file join [file dirname [info script]] .. flow settings.tcl]

# frozen layout and kit update
set frozen_results $::env(FROZEN_DIR)
set kit_dir $::env(KIT_DIR)
source [file join $kit_dir dont_use.tcl]
set eco_dont_use [concat $dont_use_cells $kit_banned_masters]
set kit_rules [file join $kit_dir rcx_patterns.rules]
set start_places [file join $results start_places.txt]

# the kit update's layer RC in place of the platform's
proc read_mode_setup {} {
    global corner_processes shift_sdc kit_dir
    read_sdc -mode func $::env(PNR_SDC)
    read_sdc -mode shift $shift_sdc
    set scenes [lmap scene [sta::scenes] {$scene name}]
    dict for {corner process} $corner_processes {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty [corner_libraries $process]
        }
    }
    source [file join $kit_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_replacements {} {
    global kit_dir
    set table {}
    set file [open [file join $kit_dir replacements.txt]]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        dict set table [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    return $table
}

# {name {master x y orient}} of every instance in the frozen layout
proc read_start_places {} {
    global start_places
    set places {}
    set file [open $start_places]
    while {[gets $file line] >= 0} {
        dict set places [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    return $places
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# instances that are new, resized or moved since the frozen layout
proc changed_instances {} {
    set start [read_start_places]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $start $name] || [dict get $start $name] ne [place_of $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}
