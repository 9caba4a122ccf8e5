set design hia
set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(PNR_DIR)

# kit
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

proc read_lefs {} {
    global platform tech_lef vt_tags macro_masters
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    foreach macro $macro_masters {
        read_lef [file join $platform lef $macro.lef]
    }
}

# slow corner: SS, 0.63 V, 100 C
proc read_libraries {} {
    global platform vt_names macro_masters
    set lib_dir [file join $platform lib NLDM]
    foreach vt $vt_names {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
            set name [string map [list * ${vt}_SS_nldm] $group]
            read_liberty $lib_dir/asap7sc7p5t_$name.lib.gz
        }
    }
    # the macros ship a typical view only
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

# The level's kit update (HIA_KIT_DIR in its settings), empty for the installed kit: its layer RC and
# extraction rules replace the platform's, and its banned masters join the dont-use list below.
set level_kit ""
if {[info exists ::env(HIA_KIT_DIR)]} {
    set level_kit $::env(HIA_KIT_DIR)
}
if {$level_kit ne ""} {
    set layer_rc_file [file join $level_kit setRC.tcl]
    set extraction_rules [file join $level_kit rcx_patterns.rules]
} else {
    set layer_rc_file [file join $platform setRC.tcl]
    set extraction_rules [file join $platform rcx_patterns.rules]
}

# constraints, with their derates, and wire estimates
proc read_timing_setup {} {
    global layer_rc_file
    read_sdc $::env(PNR_SDC)
    source $layer_rc_file
    # M8 and M9 carry no resistance in the platform's tables, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# cells kept out of optimization, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DC_ASAP7*}
if {$level_kit ne ""} {
    source [file join $level_kit dont_use.tcl]
    lappend dont_use_cells {*}$kit_banned_masters
}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# macro keep-out: rows stop this far from every macro edge
set macro_halo 1.08
# width of the band of rows in front of each memory's pin edge that holds its logic (flow/place.tcl), 80 sites
set memory_band_width 4.32

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc save_stage {name} {
    global results
    write_db [file join $results $name.odb]
    write_def [file join $results $name.def]
}

proc load_stage {name} {
    global results
    read_libraries
    read_db [file join $results $name.odb]
}

# scan twin of a flop: {master needs_inverter}, empty where none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return [list SDFHx${drive}_ASAP7_75t_$vt 0]
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return [list SDFLx${drive}_ASAP7_75t_$vt 0]
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        return [list SDFHx4_ASAP7_75t_$vt 1]
    }
    if {[regexp {^DFFLQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        return [list SDFLx4_ASAP7_75t_$vt 1]
    }
    return {}
}

# detailed placement: the buffer put at every switching port
set port_buffer_cell BUFx4_ASAP7_75t_R

# scan
set scan_chains 16
set scan_pclk_chain 16
set sync_first_stage_pattern *sync*stage1*

# The scan enable is constant in both timed modes, so timing repair sees no path through its tree and
# may shrink its buffers to the smallest size. A level that sets HIA_KEEP_SCAN_ENABLE_SIZES to 1 holds
# them dont-touch through each repair; hia leaves them free, as released.
set keep_scan_enable_sizes 0
if {[info exists ::env(HIA_KEEP_SCAN_ENABLE_SIZES)] && $::env(HIA_KEEP_SCAN_ENABLE_SIZES) ne ""} {
    set keep_scan_enable_sizes $::env(HIA_KEEP_SCAN_ENABLE_SIZES)
}

proc hold_scan_enable_sizes {flag} {
    global keep_scan_enable_sizes
    if {!$keep_scan_enable_sizes} {
        return
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^scan_en_(root|level[0-9]+_[0-9]+|leaf_[0-9]+)$} [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}

proc is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(DFF|SDF)} $master]
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the port whose clock reaches this pin through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [input_iterms $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# A first stage takes its data from a register of another clock, through buffers or inverters at most.
proc is_sync_first_stage {inst clock} {
    global sync_first_stage_pattern
    if {[string match $sync_first_stage_pattern [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[is_flop $source]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $clock}]
        }
        set inputs [input_iterms $source]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# corners from the clock tree on: SS for setup, FF for hold
set corner_processes {slow SS fast FF}

proc corner_libraries {process} {
    global platform vt_names macro_masters
    set lib_dir [file join $platform lib NLDM]
    set files {}
    foreach vt $vt_names {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
            set name [string map [list * ${vt}_${process}_nldm] $group]
            lappend files $lib_dir/asap7sc7p5t_$name.lib.gz
        }
    }
    # the typical view of each macro serves both corners, with the wider derate of the constraints
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc read_corner_libraries {} {
    global corner_processes
    define_corners {*}[dict keys $corner_processes]
    dict for {corner process} $corner_processes {
        foreach file [corner_libraries $process] {
            read_liberty -corner $corner $file
        }
    }
}

# Both modes are timed from the clock tree on, shift in scenes of its own, so that hold
# repair also sees the scan inputs, which the functional constraints hold constant.
set shift_sdc [file join [file dirname [info script]] .. constraints hia_shift.sdc]

proc read_mode_setup {} {
    global platform corner_processes shift_sdc layer_rc_file
    read_sdc -mode func $::env(PNR_SDC)
    read_sdc -mode shift $shift_sdc
    set scenes [lmap scene [sta::scenes] {$scene name}]
    dict for {corner process} $corner_processes {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty [corner_libraries $process]
        }
    }
    source $layer_rc_file
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_corner_stage {name} {
    global results
    read_corner_libraries
    read_db [file join $results $name.odb]
}

# clock tree
set clock_tree_cells {
    BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
}
set clock_root_cell BUFx16f_ASAP7_75t_SL
set macro_clock_pins {rclk wclk}
set clock_wire_layer M5
set clock_trunk_layers {M6 M7}
set clock_trunk_rule clock_trunk
set clock_max_skew 40
# The sign-off slew limit of 60 ps holds at the typical corner, so the tree aims at it at SS.
set clock_max_slew 60
set clock_insertion_limit 350
set clock_skew_limit 80

# timing repair
set setup_margin 10
set hold_margin 12

# Memory inputs are repaired to the memory hold limit and a routing allowance, because the memories
# have a typical view only. The repair session adds the difference to the constraints' 8 ps of hold
# uncertainty on the memories' clock pins, which sets the pins' own uncertainty in its place.
set constraints_hold_uncertainty 8
set memory_hold_limit 20
set memory_hold_allowance 14

proc memory_clock_pins {} {
    global macro_clock_pins
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin $macro_clock_pins {
                lappend pins [string map {\\ {}} [$inst getName]]/$pin
            }
        }
    }
    return $pins
}

# the last memory inputs under the limit after routing take one of these each
set memory_hold_fix_margin 4
set memory_hold_buffer BUFx2_ASAP7_75t_R

proc note {file text} {
    set report [open $file a]
    puts $report $text
    close $report
    puts $text
}

# detailed placement that moves only the given instances: every other placed cell is locked
proc place_only {movable} {
    set free {}
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# On extracted detailed routes, each memory input still under the limit and the fix margin gets one hold
# buffer at the pin, placed legally without moving other cells, and the wires of the nets that the buffers
# touch are taken off for routing again. Returns the number of buffers.
proc add_memory_hold_buffers {summary limit} {
    global memory_hold_fix_margin memory_hold_buffer
    set block [ord::get_db_block]
    set added {}
    set worst {}
    foreach pin [memory_input_pins] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
        if {$slack >= $limit + $memory_hold_fix_margin} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $memory_hold_buffer -load_pins $pin \
            -buffer_name memory_hold -net_name memory_hold]
        set inst [$block findInst [$buffer getName]]
        lappend added $inst
        note $summary [format "memory input %s at %.1f ps: hold buffer %s" [get_full_name $pin] $slack \
            [$inst getName]]
    }
    note $summary [format "worst memory input hold slack after routing %.1f ps at %s, buffers added %d" \
        {*}$worst [llength $added]]
    if {$added eq {}} {
        return 0
    }
    place_only $added
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name _} $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $added]
}

proc memory_input_pins {} {
    global macro_clock_pins
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $name ni $macro_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [string map {\\ {}} [$inst getName]]/$name]
            }
        }
    }
    return $pins
}

# The level's memory hold target in ps (HIA_MEMORY_HOLD_PS), or empty where hold repair takes the
# constraints alone. With a target, the memories' clock pins take the target and the routing allowance
# on top of the constraints' hold uncertainty while hold is repaired.
set level_memory_hold ""
if {[info exists ::env(HIA_MEMORY_HOLD_PS)]} {
    set level_memory_hold $::env(HIA_MEMORY_HOLD_PS)
}

# The level's hold target in ps at the registers behind input ports (HIA_PORT_HOLD_PS), or empty. Their
# data leaves the port at the budget's reference, the mean register arrival, so a capture clock later than
# the mean and the routed wires eat the repair's margin; these clock pins take the target in its place.
set level_port_hold ""
if {[info exists ::env(HIA_PORT_HOLD_PS)]} {
    set level_port_hold $::env(HIA_PORT_HOLD_PS)
}

# clock pins of the registers that the data inputs reach, through buffers and logic; clock gates and
# macros stop the walk, and the clocks, resets and the constant test controls are left out
proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk pclk rst_n presetn scan_en test_mode}} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    set names {}
    while {$nets ne {}} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    continue
                }
                if {[is_flop $inst]} {
                    lappend names [string map {\\ {}} [$inst getName]]/CLK
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [get_pins $names]
}

proc repair_hold {} {
    global hold_margin level_memory_hold level_port_hold constraints_hold_uncertainty memory_hold_allowance
    if {$level_memory_hold eq "" && $level_port_hold eq ""} {
        repair_timing -hold -hold_margin $hold_margin
        return
    }
    set uncertainty [expr {$constraints_hold_uncertainty + $level_memory_hold + $memory_hold_allowance - $hold_margin}]
    set port_pins {}
    if {$level_port_hold ne ""} {
        set port_pins [port_register_clock_pins]
        set port_uncertainty [expr {$constraints_hold_uncertainty + $level_port_hold - $hold_margin}]
        puts "port hold target $level_port_hold ps at [llength $port_pins] register clock pins"
    }
    foreach mode {func shift} {
        set_mode $mode
        if {$level_memory_hold ne ""} {
            set_clock_uncertainty -hold $uncertainty [get_pins [memory_clock_pins]]
        }
        if {$port_pins ne {}} {
            set_clock_uncertainty -hold $port_uncertainty $port_pins
        }
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach mode {func shift} {
        set_mode $mode
        if {$level_memory_hold ne ""} {
            set_clock_uncertainty -hold $constraints_hold_uncertainty [get_pins [memory_clock_pins]]
        }
        if {$port_pins ne {}} {
            set_clock_uncertainty -hold $constraints_hold_uncertainty $port_pins
        }
    }
}

# reports
proc report_corner_timing {title file} {
    set report [open $file a]
    puts $report $title
    foreach scene [sta::scenes] {
        set slacks {}
        foreach side {max min} {
            lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $report [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
            [$scene name] {*}$slacks]
    }
    close $report
}

# cells, taps and macros over the core, fill left out
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# routing
# Over the macros M6 is the only horizontal layer, and the first global routes overflowed
# there above the staging banks, so M6 keeps all its capacity.
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0 M7 0.05}
# Fill of each Vt goes in after detailed routing, without decaps, whose M1 could break spacing to wires.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# options that only the layout tool in use has, kept with the tools
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
