source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {item passed detail} {
    global failures
    puts [format "%s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# Items that a routed layout can't show are left out on request, each with a line of its own:
# starting utilization and the stitched chains exist only at global placement.
set skipped {}
if {[info exists ::env(CHECK_SKIP)]} {
    set skipped $::env(CHECK_SKIP)
}

# A check that cannot run fails, with the reason as its detail.
proc check {item body} {
    global skipped
    if {$item in $skipped} {
        puts [format "SKIP %-13s %s" $item "not judged on this layout: $::env(CHECK_SKIP_REASON)"]
        return
    }
    if {[catch {uplevel 1 $body} message]} {
        verdict $item 0 "did not run: $message"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {[catch {
    read_lefs
    read_def $::env(CHECK_DEF)
} message]} {
    puts "FAIL layout       cannot read $::env(CHECK_DEF): $message"
    exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# starting utilization: cells of the scan netlist and macros over the core
check utilization {
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ([area_of $cells] + [area_of $macros]) / $core_area}]
    verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] \
        [format "%.1f%% of %.0f um2 (54 +-2)" $utilization $core_area]
}

# outline
check aspect {
    set die_ratio [expr {$die_width / $die_height}]
    set core_ratio [expr {double([$core dx]) / [$core dy]}]
    verdict aspect [expr {abs($die_ratio - 2.0) <= 0.02 && abs($core_ratio - 2.0) <= 0.02}] \
        [format "die %.2f x %.2f um (%.3f), core %.3f, wider than tall" $die_width $die_height $die_ratio $core_ratio]
}

# keep-outs: no row within the halo of a macro, every row piece long enough for a tap and holding one
check keepouts {
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set problems {}
    if {$macro_halo < 1.0} {
        lappend problems "halo of $macro_halo um"
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach inst $macros {
            set mbox [$inst getBBox]
            if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax]
                && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
                lappend problems "[$row getName] inside the halo of [$inst getName]"
            }
        }
        if {[microns [$box dx]] < 14.0} {
            lappend problems [format "%s only %.2f um long" [$row getName] [microns [$box dx]]]
        }
    }
    set taps_by_y {}
    foreach tap $taps {
        lassign [$tap getLocation] x y
        dict lappend taps_by_y $y $x
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set found 0
        if {[dict exists $taps_by_y [$box yMin]]} {
            foreach x [dict get $taps_by_y [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            lappend problems "[$row getName] without a tap"
        }
    }
    verdict keepouts [expr {$problems eq {}}] \
        [expr {$problems eq {} ? "[llength [$block getRows]] rows clear of $macro_halo um halos, each 14 um or longer with a tap" \
            : "[llength $problems] problems, such as [lindex $problems 0]"}]
}

# channels of 12 um between macros
check channels {
    set narrowest ""
    set narrow {}
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
            set gap_y [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
            set gap [expr {max($gap_x, $gap_y)}]
            if {$narrowest eq "" || $gap < $narrowest} {
                set narrowest $gap
            }
            if {$gap < 12.0} {
                lappend narrow [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
            }
        }
    }
    verdict channels [expr {$narrow eq {}}] \
        [expr {$narrow eq {} ? [format "narrowest %.2f um (12 or more)" $narrowest] : [join $narrow "; "]}]
}

# pins: side and layer per interface
proc pin_side {bpin} {
    global die
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

check pins {
    # pattern, side, layer and the span along the edge as shares of the die
    set interfaces {
        {axi_*      east  M4 0.0 1.0}
        {sw_*       north M5 0.5 1.0}
        {apb_*      south M5 0.0 1.0}
        {pclk       south M5 0.0 1.0}
        {presetn    south M5 0.0 1.0}
        {irq*       south M5 0.0 1.0}
        {clk        south M5 0.0 0.1}
        {rst_n      south M5 0.0 0.1}
        {scan_*     west  M4 0.0 1.0}
        {test_mode  west  M4 0.0 1.0}
    }
    set wrong {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set rule ""
        foreach interface $interfaces {
            if {[string match [lindex $interface 0] $name]} {
                set rule $interface
                break
            }
        }
        if {$rule eq ""} {
            lappend wrong "$name belongs to no interface"
            continue
        }
        lassign $rule pattern side layer from to
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set pin_layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            if {$side in {north south}} {
                set share [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
            } else {
                set share [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
            }
            if {[pin_side $bpin] ne $side || [$pin_layer getName] ne $layer || $share < $from || $share > $to} {
                lappend wrong [format "%s on %s %s at %.2f of the edge, wanted %s %s from %.2f to %.2f" \
                    $name [pin_side $bpin] [$pin_layer getName] $share $side $layer $from $to]
            }
            incr counted
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name not placed"
        }
    }
    verdict pins [expr {$wrong eq {}}] \
        [expr {$wrong eq {} ? "$counted signal pins on their sides and layers" : [join [lrange $wrong 0 4] "; "]}]
}

# macros upright, pin edge (west in R0) toward the logic that they connect to, as designed
check macros {
    set designed {
        *u_tx_seg*u_buf_hi*        west
        *u_tx_seg*u_buf_lo*        west
        *u_prefetch*u_desc_hi*     west
        *u_prefetch*u_desc_lo*     west
        *u_rx_path*u_stage_b1_hi*  west
        *u_rx_path*u_stage_b1_lo*  west
        *u_rx_path*u_stage_b0_hi*  east
        *u_rx_path*u_stage_b0_lo*  east
        *u_ring_mgr*u_base_mem*    west
    }
    set wrong {}
    set faced 0
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        switch $orient {
            R0 - MX   { set pin_edge west }
            MY - R180 { set pin_edge east }
            default   { set pin_edge rotated }
        }
        set wanted ""
        foreach {pattern side} $designed {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            # the logic is the standard cells on the macro's nets; another memory that shares an
            # address or enable net is no logic of this one
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]} {
                    set obox [[$other getInst] getBBox]
                    set sum [expr {$sum + ([$obox xMin] + [$obox xMax]) / 2.0}]
                    incr count
                }
            }
        }
        set logic_side [expr {$count == 0 ? "none" : ($sum / $count < $middle ? "west" : "east")}]
        if {$pin_edge ne $wanted || $logic_side ne $pin_edge} {
            lappend wrong "$name $orient: pins $pin_edge, designed $wanted, logic $logic_side"
        } else {
            incr faced
        }
    }
    verdict macros [expr {$wrong eq {} && [llength $macros] == 9}] \
        [expr {$wrong eq {} ? "$faced of [llength $macros] macros upright with pins toward their logic" : [join $wrong "; "]}]
}

# per-ring state of the ring manager in the west half, away from the memories in the east
check ring_state {
    set count 0
    set west 0
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    foreach inst $cells {
        if {[string match {u_ring_mgr/ring\[*} [string map {\\ {}} [$inst getName]]]} {
            incr count
            set box [$inst getBBox]
            if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
                incr west
            }
        }
    }
    if {$count == 0} {
        error "no per-ring cell of the ring manager"
    }
    set share [expr {100.0 * $west / $count}]
    verdict ring_state [expr {$share >= 90.0}] \
        [format "%d of %d per-ring cells of the ring manager in the west half (%.1f%%, 90%% or more)" $west $count $share]
}

# chains from the chain file, traced through the layout's nets
proc qn_net {inst} {
    return [[$inst findITerm QN] getNet]
}

check chains {
    set by_name {}
    foreach inst $cells {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set file [open $::env(CHECK_CHAINS)]
    set chains {}
    set chain ""
    while {[gets $file line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        if {[string match chain* $line]} {
            set chain [lindex $line 1]
            dict set chains $chain [list [lindex $line 2] [lindex $line 3] [lindex $line 4] [lindex $line 5] {}]
        } elseif {[string trim $line] ne ""} {
            set entry [dict get $chains $chain]
            lset entry 4 [concat [lindex $entry 4] [list [string trim $line]]]
            dict set chains $chain $entry
        }
    }
    close $file

    set problems {}
    set lengths {}
    set listed 0
    if {[dict size $chains] != 17} {
        lappend problems "[dict size $chains] chains, not 17"
    }
    dict for {chain entry} $chains {
        lassign $entry clock scan_in scan_out length names
        lappend lengths [llength $names]
        incr listed [llength $names]
        set want_clock [expr {$chain == 16 ? "pclk" : "clk"}]
        if {$clock ne $want_clock || $scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]" || $length != [llength $names]} {
            lappend problems "chain $chain header: $clock $scan_in $scan_out $length"
        }
        set previous [[$block findBTerm $scan_in] getNet]
        set last ""
        foreach name $names {
            if {![dict exists $by_name $name]} {
                lappend problems "chain $chain: no cell $name"
                break
            }
            set inst [dict get $by_name $name]
            if {[[$inst findITerm SI] getNet] ne $previous} {
                lappend problems "chain $chain breaks at $name"
                break
            }
            if {[clock_root [$inst findITerm CLK]] ne $clock} {
                lappend problems "chain $chain: $name not clocked by $clock"
            }
            set previous [qn_net $inst]
            set last $inst
        }
        set out_net [[$block findBTerm $scan_out] getNet]
        set driver [net_driver $out_net]
        set reached [expr {$previous eq $out_net}]
        if {!$reached && $driver ne ""} {
            set inputs [input_iterms [$driver getInst]]
            set reached [expr {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] eq $previous}]
        }
        if {!$reached} {
            lappend problems "chain $chain does not reach $scan_out"
        }
        if {$last ne "" && [is_sync_first_stage $last $clock]} {
            lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    set scan_cells 0
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_cells
        }
    }
    if {$listed != $scan_cells} {
        lappend problems "$listed cells in chains, $scan_cells scan cells in the layout"
    }
    set clk_lengths [lrange $lengths 0 15]
    if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
        lappend problems "clk chains unbalanced: $clk_lengths"
    }
    verdict chains [expr {$problems eq {}}] \
        [expr {$problems eq {} ? "17 chains of $lengths cells, ports and links traced" : [join [lrange $problems 0 4] "; "]}]
}

# routing layers and supply pins
check layers {
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer M7] getRoutingLevel]
    set problems {}
    foreach layer [concat $signal_layers $clock_layers] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > $limit} {
            lappend problems "flow routes on $layer"
        }
    }
    if {$supply_pin_layer ne "M9"} {
        lappend problems "supply pins set on $supply_pin_layer"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne "M9"} {
                        lappend problems "[$bterm getName] pin on $layer"
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend problems "[$bterm getName] pin on $layer"
                }
            }
        }
    }
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend problems "no $net pins"
        }
    }
    verdict layers [expr {$problems eq {}}] \
        [expr {$problems eq {} ? "signals [join $signal_layers -], clock [join $clock_layers -], supply pins on M9" : [join [lrange $problems 0 4] "; "]}]
}

exit [expr {$failures > 0}]
