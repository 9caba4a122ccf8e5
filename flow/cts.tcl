source [file join [file dirname [info script]] settings.tcl]

load_corner_stage 6_detail_place
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macros off the tree
# The tree builder would give the macros a tree of their own, clocked apart from their
# registers, so their clock pins are taken off here and hung on the register tree below.
set held_macro_pins {}
set plain_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {![dict exists $plain_registers [$net getName]]} {
            set found {}
            foreach sink [$net getITerms] {
                if {[is_flop [$sink getInst]]} {
                    lappend found [list [$sink getInst] {*}[iterm_center $sink]]
                }
            }
            dict set plain_registers [$net getName] $found
        }
        lappend held_macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins held off the tree: [llength $held_macro_pins]"

# tree
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis \
    -buf_list $clock_tree_cells \
    -root_buf $clock_root_cell \
    -apply_ndr none \
    {*}$clock_tree_options

# A clock with few registers can be left without a tree, which sign-off refuses.
foreach clock_port {clk pclk} {
    set net [[$block findBTerm $clock_port] getNet]
    if {[llength [$net getITerms]] > 1} {
        puts "$clock_port drives [llength [$net getITerms]] pins directly: buffering it"
        insert_buffer -buffer_cell $clock_root_cell -net [$net getName] \
            -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
    }
}

# macros onto the register tree
# Each macro gets a leaf cell of its own beside its clock pins, a copy of the leaf driver
# of its nearest register and driven from the same branch, so it is clocked with its
# registers. Its two pins load 50 fF, too much to share a register leaf.
set leaf_index 0
foreach held $held_macro_pins {
    lassign $held iterm net_name
    set inst [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
        continue
    }
    lassign [iterm_center $iterm] pin_x pin_y
    # The branch is the one above the leaf of a register without a clock gate whose driver lies
    # nearest the pin, so that the wire from the branch to the new leaf stays short. (The nearest
    # register alone could hang the leaf on an upper branch whose driver was far: with many registers
    # beside the memories behind gates, two memories were clocked 17 and 45 ps after every register.)
    set branch_net ""
    set leaf_driver ""
    set best_distance ""
    set seen {}
    foreach entry [dict get $plain_registers $net_name] {
        set register [lindex $entry 0]
        set driver [net_driver [[$register findITerm CLK] getNet]]
        if {$driver eq ""} {
            continue
        }
        set candidate [$driver getInst]
        if {[dict exists $seen [$candidate getName]]} {
            continue
        }
        dict set seen [$candidate getName] 1
        set above [[lindex [input_iterms $candidate] 0] getNet]
        set above_driver [net_driver $above]
        if {$above_driver eq ""} {
            continue
        }
        set box [[$above_driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set branch_net $above
            set leaf_driver $candidate
            set best_distance $distance
        }
    }
    if {$branch_net eq ""} {
        error "[$inst getName]: no register leaf on the tree for its clock pins"
    }

    # the two clock pins load 50 fF, so a BUFx4 leaf is copied as the next size
    set leaf_master [$leaf_driver getMaster]
    if {[$leaf_master getName] eq "BUFx4_ASAP7_75t_SL"} {
        set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    }
    set leaf [odb::dbInst_create $block $leaf_master macro_clock_leaf_$leaf_index]
    set macro_net [odb::dbNet_create $block macro_clock_$leaf_index]
    $macro_net setSigType CLOCK
    incr leaf_index
    [lindex [input_iterms $leaf] 0] connect $branch_net
    foreach output [$leaf getITerms] {
        if {[$output isOutputSignal]} {
            $output connect $macro_net
        }
    }
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] connect $macro_net
    }

    # beside the pin edge, outside the halo
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $db_units)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set leaf_x [expr {[$box xMin] - $halo - [[$leaf getMaster] getWidth]}]
    } else {
        set leaf_x [expr {[$box xMax] + $halo}]
    }
    $leaf setLocation $leaf_x $pin_y
    $leaf setPlacementStatus PLACED
    puts "[$inst getName]: leaf [$leaf getName] ([[$leaf getMaster] getName]) on [$branch_net getName]"
}
global_connect
detailed_placement

# trunk rule
# Widths on M6 and M7 stay at the minimum, because the kit's width table and the deck's rule
# against even multiples of the minimum width forbid a wire of double width there.
create_ndr -name $clock_trunk_rule -spacing [list [join $clock_trunk_layers :] *2]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ([is_flop [$sink getInst]] || [[[$sink getInst] getMaster] isBlock])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr $clock_trunk_rule -net [$net getName]
        incr trunk_nets
    }
}
puts "trunk nets with the $clock_trunk_rule rule: $trunk_nets"

# port budgets follow the tree
set ::clock_tree_built 1
read_mode_setup
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set reports [file join $results reports]
file mkdir $reports
set summary [file join $reports cts_summary.rpt]
file delete $summary
report_corner_timing "after the tree, before repair" $summary

# repair: setup at SS, hold at FF in both modes
hold_scan_enable_sizes 1
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold
hold_scan_enable_sizes 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "after repair" $summary
set report [open $summary a]
puts $report [format "utilization %.1f %%" [utilization]]
close $report
puts [read [open $summary]]

set clock_report [file join $reports cts_clock.rpt]
file delete $clock_report
foreach corner [dict keys $corner_processes] {
    report_clock_latency -corner $corner -digits 1 >> $clock_report
    report_clock_skew -corner $corner -digits 1 >> $clock_report
}

save_stage 7_cts
