source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan_swap
read_timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Each memory's logic in a band of rows in front of its pin edge.
# A memory's logic is the standard cells on its signal nets of 16 pins or fewer: the drivers of its
# address, enable, write data and write mask pins and the registers that capture its read data. Clock nets
# and the tie net of the write masks are not. Each memory has a band beyond its halo, as tall as the memory,
# and each such cell joins the band of one of its memories: the one that lies on the pin side of every memory
# that the cell connects to, nearest their pin edges. So the address and enable drivers that a pair of
# memories facing the same way share stand in the band of the memory whose pin side holds the other's too.
# The bands are exclusive regions: global and detailed placement keep their cells inside and other cells out.
proc memory_band_box {inst width} {
    global macro_halo site_width row_height core_llx core_lly db_units
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($db_units)}]
    set x_max [expr {[$box xMax] / double($db_units)}]
    switch [$inst getOrient] {
        R0 - MX   { set from [expr {$x_min - $macro_halo - $width}]; set to [expr {$x_min - $macro_halo}] }
        MY - R180 { set from [expr {$x_max + $macro_halo}]; set to [expr {$x_max + $macro_halo + $width}] }
        default   { error "[$inst getName]: orientation [$inst getOrient] has no pin edge west or east" }
    }
    # whole sites and rows
    set from [expr {$core_llx + ceil(($from - $core_llx) / $site_width - 1e-6) * $site_width}]
    set to [expr {$core_llx + floor(($to - $core_llx) / $site_width + 1e-6) * $site_width}]
    set bottom [expr {$core_lly + ceil(([$box yMin] / double($db_units) - $core_lly) / $row_height - 1e-6) * $row_height}]
    set top [expr {$core_lly + floor(([$box yMax] / double($db_units) - $core_lly) / $row_height + 1e-6) * $row_height}]
    return [list $from $bottom $to $top]
}

# the side of a memory's middle on which a point lies, and the memory's pin side
proc memory_pin_side {inst} {
    switch [$inst getOrient] {
        R0 - MX   { return west }
        MY - R180 { return east }
    }
    return rotated
}
proc memory_side_of {inst x} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [expr {$x < $middle ? "west" : "east"}]
}

proc memory_bands {width} {
    global db_units core_llx core_lly
    set block [ord::get_db_block]
    set db_units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_llx [expr {[$core xMin] / double($db_units)}]
    set core_lly [expr {[$core yMin] / double($db_units)}]
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories $inst
        }
    }
    set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
    # the memories of each standard cell on a memory's signal nets
    array set cell_memories {}
    set cells {}
    foreach inst $memories {
        set band($inst) [memory_band_box $inst $width]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock]} {
                    continue
                }
                if {![info exists cell_memories($cell)]} {
                    set cell_memories($cell) {}
                    lappend cells $cell
                }
                if {$inst ni $cell_memories($cell)} {
                    lappend cell_memories($cell) $inst
                }
            }
        }
    }
    # each cell to the band, of its memories', that lies on the pin side of all of them, the one
    # nearest their pin edges where several do
    foreach cell $cells {
        set best ""
        set best_distance 0.0
        foreach candidate $cell_memories($cell) {
            lassign $band($candidate) from bottom to top
            set center [expr {($from + $to) / 2.0}]
            set fits 1
            set distance 0.0
            foreach inst $cell_memories($cell) {
                if {[memory_side_of $inst $center] ne [memory_pin_side $inst]} {
                    set fits 0
                    break
                }
                set box [$inst getBBox]
                set edge [expr {([memory_pin_side $inst] eq "west" ? [$box xMin] : [$box xMax]) / double($db_units)}]
                set distance [expr {$distance + abs($center - $edge)}]
            }
            if {$fits && ($best eq "" || $distance < $best_distance - 1e-6)} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "[$cell getName]: no band of its memories lies on the pin side of all of them"
        }
        lappend members($best) $cell
    }
    foreach inst $memories {
        if {![info exists members($inst)]} {
            continue
        }
        set name "band_[string map {/ _ \\ {}} [$inst getName]]"
        lassign $band($inst) from bottom to top
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round($from * $db_units)}] [expr {round($bottom * $db_units)}] \
            [expr {round($to * $db_units)}] [expr {round($top * $db_units)}]
        $region setRegionType EXCLUSIVE
        set group [odb::dbGroup_create $region $name]
        set area 0.0
        foreach cell $members($inst) {
            $group addInst $cell
            set master [$cell getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($db_units) / $db_units}]
        }
        puts [format "band %-40s x %7.2f-%7.2f y %6.2f-%6.2f: %3d cells, %5.1f um2, %4.1f%% of the band" \
            [$inst getName] $from $to $bottom $top [llength $members($inst)] $area \
            [expr {100.0 * $area / ($to - $from) / ($top - $bottom)}]]
    }
}

memory_bands $memory_band_width

# Cells spread to a density a little above the starting utilization, which keeps the
# channels between macros open for their pins.
global_placement -timing_driven -density 0.62

save_stage 4_place
