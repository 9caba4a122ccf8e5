source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db [file join $frozen_results 9_final.odb]
set ::clock_tree_built 1
read_mode_setup
set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports
set summary [file join $reports eco_summary.rpt]
file delete $summary

# the frozen places, which later stages compare against
set places [open $start_places w]
foreach inst [$block getInsts] {
    puts $places [list [$inst getName] {*}[place_of $inst]]
}
close $places

remove_fillers

# banned masters
# A buffer or inverter takes the legal size of its function in place. A large AND-OR or OR-AND
# inverting cell becomes its non-inverting twin with an inverter on the output.
set replacements [read_replacements]
set resized {}
set added {}
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $replacements $master]} {
        continue
    }
    set cells [dict get $replacements $master]
    dict incr counts $master
    if {$cells eq "none"} {
        error "$master at [$inst getName] has no legal replacement"
    }
    $inst swapMaster [$db findMaster [lindex $cells 0]]
    lappend resized $inst
    if {[llength $cells] == 2} {
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        set name [$inst getName]
        set inner [odb::dbNet_create $block ${name}_eco_net]
        $output disconnect
        $output connect $inner
        set inverter [odb::dbInst_create $block [$db findMaster [lindex $cells 1]] ${name}_eco_inv]
        [$inverter findITerm A] connect $inner
        [$inverter findITerm Y] connect $net
        $inverter setLocation {*}[$inst getLocation]
        $inverter setPlacementStatus PLACED
        lappend added $inverter
    }
}
dict for {master count} $counts {
    note $summary "replaced $master: $count"
}
note $summary "banned instances replaced: [llength $resized], inverters added: [llength $added]"

# legalize the replaced cells around locked neighbours
place_only [concat $resized $added]
check_placement -verbose

set moved 0
set start_places_read [read_start_places]
foreach inst $resized {
    lassign [$inst getLocation] x y
    set start [dict get $start_places_read [$inst getName]]
    if {$x != [lindex $start 1] || $y != [lindex $start 2]} {
        incr moved
    }
}
note $summary "replaced cells shifted by legalization: $moved"
save_stage eco_1_swap
