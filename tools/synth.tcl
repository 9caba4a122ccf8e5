set rtl_files [lassign $argv out_dir threads]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# slow corner cells, then the macros
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib

# flops without a scan twin and the platform's weak cells
# DFFASRHQNx1 stays for the reset synchronizers, which test_mode bypasses and scan leaves out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDF*}
# the level's kit update (HIA_KIT_DIR): its banned masters too, and its layer RC below
set level_kit ""
if {[info exists ::env(HIA_KIT_DIR)]} {
    set level_kit $::env(HIA_KIT_DIR)
}
if {$level_kit ne ""} {
    source [file join $level_kit dont_use.tcl]
    lappend dont_use {*}$kit_banned_masters
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_32x46.lef
if {$level_kit ne ""} {
    flow_source [file join $level_kit setRC.tcl]
} else {
    flow_source $platform/setRC.tcl
}

# names and registers as written
set_flatten_separator /
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates on enable groups of 8 flops or more, each gate with its test enable on scan_en (by the
# flow's scan stage). Port registers stay ungated, so that their clock stays near the mean arrival,
# and so does the APB bridge with its held crossing words.
set_clock_gating -cells ICGx2_ASAP7_75t_SL -min_bits 8 \
    -except {u_axi_arb/* u_apb/* u_rx_path/u_input/in_data* u_tx_seg/u_send/sw_data*}
read_rtl -top hia {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/hia_func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_checks -path_count 1000 -format end > $out_dir/endpoints.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/hia.v
