name,figure,value
hia,bench_rx_packet_cycles,16.32
hia,bench_short_frame_packet_cycles,18.02
hia,bench_short_frame_rx_packet_cycles,17.87
hia,bench_short_frame_tx_packet_cycles,18.02
hia,bench_tx_one_credit_packet_cycles,16.22
hia,bench_tx_packet_cycles,16.27
hia,cell_area_um2,11735.7
hia,core_area_um2,24389.6
hia,die_area_um2,24869
hia,excepted_endpoints,373
hia,exceptions,14
hia,hold_slack_ns,0.004456
hia,max_delays_ns,15.943
hia,period_ns,0.943
hia,power_mw,102.513
hia,setup_slack_ns,0.076506
hia,synth_cells,53629
hia,timed_endpoints,81478
hia,wire_length_um,451356
hia16,bench_rx_packet_cycles,16.21
hia16,bench_short_frame_packet_cycles,17.95
hia16,bench_short_frame_rx_packet_cycles,17.73
hia16,bench_short_frame_tx_packet_cycles,17.95
hia16,bench_tx_one_credit_packet_cycles,16.33
hia16,bench_tx_packet_cycles,16.35
hia16,cell_area_um2,14159.1
hia16,core_area_um2,27970.9
hia16,die_area_um2,28484.1
hia16,excepted_endpoints,373
hia16,exceptions,14
hia16,hold_slack_ns,0.01007
hia16,max_delays_ns,15.943
hia16,period_ns,0.943
hia16,power_mw,105.563
hia16,setup_slack_ns,0.078375
hia16,synth_cells,62270
hia16,timed_endpoints,94382
hia16,wire_length_um,544864
hia_eco,bench_rx_packet_cycles,16.32
hia_eco,bench_short_frame_packet_cycles,18.02
hia_eco,bench_short_frame_rx_packet_cycles,17.87
hia_eco,bench_short_frame_tx_packet_cycles,18.02
hia_eco,bench_tx_one_credit_packet_cycles,16.22
hia_eco,bench_tx_packet_cycles,16.27
hia_eco,cell_area_um2,12003.9
hia_eco,core_area_um2,24389.6
hia_eco,die_area_um2,24869
hia_eco,excepted_endpoints,373
hia_eco,exceptions,14
hia_eco,hold_slack_ns,0.004762
hia_eco,max_delays_ns,15.943
hia_eco,period_ns,0.943
hia_eco,power_mw,103.384
hia_eco,setup_slack_ns,0.082671
hia_eco,synth_cells,65034
hia_eco,timed_endpoints,81478
hia_eco,wire_length_um,457778
hia_fast,bench_rx_packet_cycles,16.27
hia_fast,bench_short_frame_packet_cycles,18
hia_fast,bench_short_frame_rx_packet_cycles,17.87
hia_fast,bench_short_frame_tx_packet_cycles,18
hia_fast,bench_tx_one_credit_packet_cycles,16.24
hia_fast,bench_tx_packet_cycles,16.36
hia_fast,cell_area_um2,11982.2
hia_fast,core_area_um2,24389.6
hia_fast,die_area_um2,24869
hia_fast,excepted_endpoints,373
hia_fast,exceptions,14
hia_fast,hold_slack_ns,0.006194
hia_fast,max_delays_ns,15.833
hia_fast,period_ns,0.833
hia_fast,power_mw,113.493
hia_fast,setup_slack_ns,0.036949
hia_fast,synth_cells,52286
hia_fast,timed_endpoints,81478
hia_fast,wire_length_um,459835
