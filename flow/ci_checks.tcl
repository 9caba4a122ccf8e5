source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
read_timing_setup
set block [ord::get_db_block]
set failures 0

proc verdict {item passed detail} {
    global failures
    puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# constraints
estimate_parasitics -placement
set listing [file join $results logs unconstrained_[file rootname [file tail $::env(PNR_SDC)]].txt]
set constrained [check_setup -unconstrained_endpoints -verbose > $listing]
set unconstrained [lmap line [lrange [split [string trim [read [open $listing]]] "\n"] 1 end] {string trim $line}]
verdict endpoints $constrained [expr {$constrained ? "every endpoint has a constraint" \
    : "[llength $unconstrained] unconstrained, such as [join [lrange $unconstrained 0 3]]"}]

# macros: inside the core, on the rows' grid, apart
set core [$block getCoreArea]
set site_units [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_units [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_units != 0 || ([$box yMin] - [$core yMin]) % $row_units != 0} {
        lappend illegal "$name off the placement grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {$illegal eq {}}] [expr {$illegal eq {} ? "[llength $macros] macros legal" : [join $illegal "; "]}]

# supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {$unconnected eq {}}] \
    [expr {$unconnected eq {} ? "every cell and macro supply pin is on VDD or VSS" : "[llength $unconnected] unconnected, such as [lindex $unconnected 0]"}]
foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -floorplanning -net $net} message]}]
    verdict grid_$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

if {$failures > 0} {
    exit 1
}
