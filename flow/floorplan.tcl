source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster [lindex $twin 0]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core of 2:1 for the starting utilization
# Fixed at RTL freeze: the scan netlist of the frozen RTL measures 10,835.0 um2 of cells and
# 2,349.3 um2 of memories, which at 54% give 24,415 um2, a core of 2:1 409 rows tall.
# A level with its own outline gives its rows in its settings (HIA_CORE_ROWS), fixed by the same rule
# from its own scan netlist. The sizing stays below as a figure in the log.
set target_utilization 0.54
set core_rows 409
if {[info exists ::env(HIA_CORE_ROWS)] && $::env(HIA_CORE_ROWS) ne ""} {
    set core_rows $::env(HIA_CORE_ROWS)
}
set sized_rows [expr {round(sqrt(($cell_area + $macro_area) / $target_utilization / 2.0) / $row_height)}]
puts "core rows fixed at $core_rows; this netlist at 54% would give $sized_rows"
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
puts [format "scan netlist %.1f um2 of cells, %.1f um2 of macros; core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# die of 2:1 with margins of two and four rows' height
set margin_y 0.54
set margin_x 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($db_units)}]
set core_lly [expr {[$core yMin] / double($db_units)}]
set core_urx [expr {[$core xMax] / double($db_units)}]
set core_ury [expr {[$core yMax] / double($db_units)}]

# macros
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_macro_at {pattern x y orient} {
    global db_units core_llx core_lly site_width row_height
    set inst [find_macro $pattern]
    set x [snap $x $core_llx $site_width]
    set y [snap $y $core_lly $row_height]
    $inst setOrient $orient
    # Whole sites and rows upward until the pins sit on the M5 and M4 tracks (offset 12, pitch 48 nm),
    # so that the router can reach them.
    set pin [$inst findITerm wen_in]
    for {set rows 0} {$rows < 8} {incr rows} {
        for {set sites 0} {$sites < 8} {incr sites} {
            set try_x [expr {$x + $sites * $site_width}]
            set try_y [expr {$y + $rows * $row_height}]
            $inst setLocation [expr {round($try_x * $db_units)}] [expr {round($try_y * $db_units)}]
            set box [$pin getBBox]
            set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set off_x [expr {($center_x - 12) % 48}]
            if {$off_x == ($orient eq "MY" ? 32 : 18) && ($center_y - 12) % 48 == 0} {
                $inst setPlacementStatus FIRM
                puts [format "%-22s %-4s at %7.3f %7.3f" $pattern $orient $try_x $try_y]
                return [list $try_x $try_y]
            }
        }
    }
    error "$pattern: no place near $x $y puts its pins on the tracks"
}

set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$regfile getWidth] / double($db_units)}]
set macro_height [expr {[$regfile getHeight] / double($db_units)}]

# Channels leave row pieces of 14 um or more between halos, so that each gets a tap.
set channel 16.74
set east_strip 18.0
set tier_gap 13.5
set column_pitch [expr {$macro_width + $channel}]
for {set column 1} {$column <= 4} {incr column} {
    set column_x($column) [expr {$core_urx - $east_strip - $macro_width - ($column - 1) * $column_pitch}]
}
set lower_tier_y [expr {$core_lly + 6 * $row_height}]
set upper_tier_y [expr {$lower_tier_y + $macro_height + $tier_gap}]

# The upper tier faces west, toward the prefetcher and the transmit planner between the
# ring manager and the buffers. In the lower tier the two staging banks face each other
# across the middle channel, where the receive input and the drain meet.
place_macro_at *u_tx_seg*u_buf_hi*        $column_x(1) $upper_tier_y R0
place_macro_at *u_tx_seg*u_buf_lo*        $column_x(2) $upper_tier_y R0
place_macro_at *u_prefetch*u_desc_hi*     $column_x(3) $upper_tier_y R0
place_macro_at *u_prefetch*u_desc_lo*     $column_x(4) $upper_tier_y R0
place_macro_at *u_rx_path*u_stage_b1_hi*  $column_x(1) $lower_tier_y R0
place_macro_at *u_rx_path*u_stage_b1_lo*  $column_x(2) $lower_tier_y R0
place_macro_at *u_rx_path*u_stage_b0_hi*  $column_x(3) $lower_tier_y MY
place_macro_at *u_rx_path*u_stage_b0_lo*  $column_x(4) $lower_tier_y MY

# ring manager's macro faces west, toward the per-ring state
set base_mem [[ord::get_db] findMaster fakeregfile_32x46]
set base_x [expr {$column_x(4) - 18.0 - [$base_mem getWidth] / double($db_units)}]
place_macro_at *u_ring_mgr*u_base_mem* $base_x $lower_tier_y R0

# taps at the kit's distance, rows cut around the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# pins
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {$bits eq {}} {
        error "no port $base"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc expand_ports {bases} {
    set names {}
    foreach base $bases {
        lappend names {*}[port_bits $base]
    }
    return $names
}

# Pins are spread evenly from one end of the span to the other on whole multiples of the layer's track pitch.
proc place_edge_pins {names edge layer from to} {
    global die_width die_height
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set track_pitch [expr {[$tech_layer getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set count [llength $names]
    set step [expr {floor(abs($to - $from) / $count / $track_pitch) * $track_pitch}]
    if {$step < 2 * $track_pitch} {
        error "$count pins do not fit from $from to $to on $layer"
    }
    set direction [expr {$to > $from ? 1 : -1}]
    set position [expr {$from + $direction * $step / 2.0}]
    foreach name $names {
        switch $edge {
            east  { set location [list $die_width $position] }
            west  { set location [list 0 $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $direction * $step}]
    }
}

# AXI on the east edge, read side to the north next to the transmit buffers, write side to the south
set axi_read {
    axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock
    axi_arcache axi_arprot axi_arqos
    axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata
}
set axi_write {
    axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock
    axi_awcache axi_awprot axi_awqos
    axi_wvalid axi_wready axi_wlast axi_wstrb axi_wdata
    axi_bvalid axi_bready axi_bid axi_bresp
}
set axi_pins [concat [expand_ports $axi_read] [expand_ports $axi_write]]
place_edge_pins $axi_pins east M4 [expr {$die_height - 4.0}] 4.0

# switch streams on the east half of the north edge, transmit above the transmit buffers
set switch_receive {
    sw_rx_valid sw_rx_ready sw_rx_last sw_rx_data sw_rx_crd_valid sw_rx_crd_hopid
}
set switch_transmit {
    sw_tx_valid sw_tx_ready sw_tx_last sw_tx_data sw_tx_crd_valid sw_tx_crd_hopid
}
set switch_pins [concat [expand_ports $switch_receive] [expand_ports $switch_transmit]]
place_edge_pins $switch_pins north M5 [expr {$die_width / 2.0 + 2.0}] [expr {$die_width - 4.0}]

# clock and reset at the west end of the south edge, where the clock generator sits
place_edge_pins {clk rst_n} south M5 1.5 3.0

# APB and interrupts on the south edge, around the ring manager's macro
set apb {
    pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb
    apb_prdata apb_pready apb_pslverr
}
set apb_pins [concat [expand_ports $apb] [expand_ports irq]]
set apb_from [expr {$base_x - 26.0}]
place_edge_pins $apb_pins south M5 $apb_from [expr {$apb_from + 40.0}]

# Scan pins on the west edge: chain i's pair sits at the middle of its band, because
# chains 0 to 15 are stitched in horizontal bands from south to north.
place_edge_pins {test_mode scan_en scan_in[16] scan_out[16]} west M4 1.0 3.0
set band_height [expr {$core_height / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set middle [expr {$core_lly + ($chain + 0.5) * $band_height}]
    place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] west M4 \
        [expr {$middle - 0.4}] [expr {$middle + 0.4}]
}

# pin order for hand-off, counterclockwise from the south-west corner
set pin_rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $db_units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $db_units}]
            if {$y <= 0.1} {
                set edge south
                set along $x
            } elseif {$x >= $die_width - 0.1} {
                set edge east
                set along [expr {$die_width + $y}]
            } elseif {$y >= $die_height - 0.1} {
                set edge north
                set along [expr {2 * $die_width + $die_height - $x}]
            } else {
                set edge west
                set along [expr {3 * $die_width + 2 * $die_height - $y}]
            }
            lappend pin_rows [list $along [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
        }
    }
}
set pin_file [open [file join $results $design.pins] w]
puts $pin_file "# port edge layer x_um y_um"
foreach row [lsort -real -index 0 $pin_rows] {
    puts $pin_file [format "%-22s %-5s %-3s %9.3f %8.3f" {*}[lrange $row 1 end]]
}
close $pin_file

save_stage 1_floorplan
