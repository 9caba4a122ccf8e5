# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test ports
# test_mode is static within each mode
set_case_analysis $test_level [get_ports test_mode]
# scan_en follows test_mode, since no capture mode is timed
set_case_analysis $test_level [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register file macros have a typical view only, so they get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets keep their share of the functional core period, rounded to the ps: AXI and interrupts
# 49.84% (470 ps at 943, 415 at 833), switch streams 40.3% (380 at 943, 336 at 833).
set axi_budget [expr {round($func_period * 0.4984)}]
set switch_budget [expr {round($func_period * 0.403)}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# axi manager
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max $axi_budget $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max $axi_budget $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# switch streams and credits
set switch_inputs [get_ports -filter "direction == input" sw_*]
set switch_outputs [get_ports -filter "direction == output" sw_*]
set_input_delay {*}$core_outside -max $switch_budget $switch_inputs
set_input_delay {*}$core_outside -min 0 $switch_inputs
set_output_delay {*}$core_outside -max $switch_budget $switch_outputs
set_output_delay {*}$core_outside -min 0 $switch_outputs

# interrupts
set_output_delay {*}$core_outside -max $axi_budget [get_ports irq*]
set_output_delay {*}$core_outside -min 0 [get_ports irq*]

# apb slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 2200 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2200 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
set scan_budget [expr {$core_period / 5}]
set core_scan_inputs [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# the pclk chain
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# crossings
# clk and pclk are asynchronous, so data through the handshake synchronizers is bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n is asserted asynchronously and released through a synchronizer, so it gets a bound of one clk period and no clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# no hold relation for the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# presetn is handled like rst_n in the pclk domain, with a bound of one pclk period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# no hold relation for the asynchronous presetn
set_false_path -hold -from [get_ports presetn]
