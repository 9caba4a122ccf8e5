source [file join [file dirname [info script]] settings.tcl]

load_stage 4_place
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set entry [list $inst {*}[center $inst]]
    switch [clock_root [$inst findITerm CLK]] {
        clk  { lappend clk_flops $entry }
        pclk { lappend pclk_flops $entry }
        default { error "scan flop [$inst getName] has no clock port" }
    }
}

# A chain runs east along the lower half of its region and back west along the upper half,
# so it starts and ends near its pins on the west edge.
proc serpentine {entries} {
    set entries [lsort -integer -index 2 $entries]
    set half [expr {[llength $entries] / 2}]
    set lower [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    return [concat $lower $upper]
}

# chains 0 to 15 in bands of equal count from south to north, chain 16 in pclk
set clk_flops [lsort -integer -index 2 $clk_flops]
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine $pclk_flops]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The outputs are tied low in the RTL: the tie and its buffer come out.
proc remove_tie {net} {
    set driver [net_driver $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} {
            error "scan output [$net getName] is driven by logic ($master)"
        }
        $driver disconnect
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [llength [[$iterm getNet] getITerms]]
            }
        }
        if {$loads > 0} {
            break
        }
        set inputs [input_iterms $inst]
        set next ""
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set upstream [[lindex $inputs 0] getNet]
            [lindex $inputs 0] disconnect
            set next [net_driver $upstream]
            if {[llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]] > 0} {
                set next ""
            }
        }
        odb::dbInst_destroy $inst
        set driver $next
    }
}

# stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open [file join $results scan_chains.txt] w]
puts $chain_file "# chain clock scan_in scan_out length, then its cells from scan_in to scan_out"
puts $chain_file "# every cell shifts from SI and drives the next from QN, so a chain inverts once per cell"
set se_sinks {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    set previous [port_net scan_in\[$chain\]]
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        lappend se_sinks [list [$inst findITerm SE] [lindex $entry 1] [lindex $entry 2]]
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }

    # the last cell drives the port through a buffer of its own
    set out_net [port_net scan_out\[$chain\]]
    remove_tie $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_near $buffer {*}[lrange [lindex $flops end] 1 2]
}
close $chain_file

# scan enable tree
# Leaves drive runs of 24 neighbours along the chains, and each level above takes groups of six
# neighbouring buffers of the level below, up to one root beside the pin. Clock gates join the
# nearest leaf. (Runs of six along the chain order spanned up to 190 um of the die at the second
# level, and their inputs missed the slew limit after routing.)
set scan_en_net [port_net scan_en]

# The test enable of every clock gate joins the tree: the RTL's gates come on scan_en, through the
# buffers that placement put on its fanout, and the gates that synthesis added come tied low. Any
# other wiring of a test enable stops the stage.
# (Placement buffers scan_en with buffers and pairs of inverters.)
proc on_scan_en {net scan_en_net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $scan_en_net} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            return 0
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
    }
    return 0
}
set gate_sinks {}
set gates_from_rtl 0
set gates_tied_low 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$net ne "NULL" && [on_scan_en $net $scan_en_net]} {
        incr gates_from_rtl
    } elseif {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        incr gates_tied_low
    } else {
        error "clock gate [$inst getName]: test enable neither on scan_en nor tied low"
    }
    lappend gate_sinks [list $se {*}[center $inst]]
    $se disconnect
}

# buffers and inverters of scan_en that drive nothing now go, and what else scan_en drives joins the tree too
proc remove_unloaded {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set out "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set out [$pin getNet]
            }
        }
        if {$out ne "NULL"} {
            incr removed [remove_unloaded $out]
            if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
                continue
            }
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
    }
    return $removed
}
set removed_buffers [remove_unloaded $scan_en_net]
foreach iterm [$scan_en_net getITerms] {
    lappend gate_sinks [list $iterm {*}[center [$iterm getInst]]]
    $iterm disconnect
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Groups of at most size points that lie close together: the set is halved across its longer side,
# the first half a whole number of groups, until each part fits one group.
proc spatial_groups {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {(($groups + 1) / 2) * $size}]
    return [concat [spatial_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [spatial_groups [lrange $sorted $first end] $size]]
}

# runs of neighbours along the chains for the leaves (grouped = 0), groups by place above them
proc buffer_level {sinks size master prefix {grouped 0}} {
    set block [ord::get_db_block]
    set inputs {}
    if {$grouped} {
        set groups [spatial_groups $sinks $size]
    } else {
        set groups {}
        for {set start 0} {$start < [llength $sinks]} {incr start $size} {
            lappend groups [lrange $sinks $start [expr {$start + $size - 1}]]
        }
    }
    foreach group $groups {
        set name ${prefix}_[llength $inputs]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            [lindex $sink 0] connect $net
        }
        set point [mean_point $group]
        place_near $buffer {*}$point
        lappend inputs [list [$buffer findITerm A] {*}$point]
    }
    return $inputs
}

set leaves [buffer_level $se_sinks 24 BUFx4_ASAP7_75t_R scan_en_leaf]

foreach sink $gate_sinks {
    lassign $sink iterm x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    $iterm connect [[[$best getInst] findITerm Y] getNet]
}

set level 1
set inputs $leaves
set tree "[llength $leaves]"
while {[llength $inputs] > 6} {
    set inputs [buffer_level $inputs 6 BUFx12f_ASAP7_75t_R scan_en_level$level 1]
    set tree "[llength $inputs] $tree"
    incr level
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] scan_en_root]
[$root findITerm A] connect $scan_en_net
set trunk_net [odb::dbNet_create $block scan_en_root_out]
[$root findITerm Y] connect $trunk_net
foreach input $inputs {
    [lindex $input 0] connect $trunk_net
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_near $root [expr {[$pin_box xMax] + 2 * $db_units}] [$pin_box yMin]

global_connect
puts "chains: [llength $chains], lengths: [lmap chain $chains {llength $chain}]"
puts "scan enable buffers by level from the root: 1 $tree, with [llength $se_sinks] scan cells and [llength $gate_sinks] other loads"
puts "clock gates on the leaves: $gates_from_rtl from the RTL, $gates_tied_low added by synthesis; placement buffers of scan_en removed: $removed_buffers"

save_stage 5_scan_stitch
