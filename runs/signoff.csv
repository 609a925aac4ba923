name,figure,value
mariner_scg,bench_late_records_below_smallest,1
mariner_scg,bench_latency_cycles_a,312
mariner_scg,bench_latency_cycles_b,312
mariner_scg,bench_mcells_per_s,120
mariner_scg,bench_overflow_records_at_1022,248
mariner_scg,bench_overflow_records_at_530,1
mariner_scg,bench_transmit_hold_room_cycles,0.5
mariner_scg,bench_transmit_setup_room_cycles,1.5
mariner_scg,bench_tx_clk_shortest_phase_ns,8.333
mariner_scg,cell_area_um2,528898
mariner_scg,core_area_um2,7.69134e+06
mariner_scg,die_area_um2,1.2646e+07
mariner_scg,excepted_endpoints,1008
mariner_scg,exceptions,15
mariner_scg,hold_slack_ns,0.096797
mariner_scg,max_delays_ns,62.5
mariner_scg,multicycles,3
mariner_scg,period_ns,8.333
mariner_scg,power_mw,93.589
mariner_scg,setup_slack_ns,0.60408
mariner_scg,synth_cells,13532
mariner_scg,timed_endpoints,37380
mariner_scg,wire_length_um,1.60235e+06
mariner_scg_eco1,bench_late_records_below_smallest,1
mariner_scg_eco1,bench_latency_cycles_a,312
mariner_scg_eco1,bench_latency_cycles_b,312
mariner_scg_eco1,bench_mcells_per_s,120
mariner_scg_eco1,bench_overflow_records_at_1022,248
mariner_scg_eco1,bench_overflow_records_at_530,1
mariner_scg_eco1,bench_transmit_hold_room_cycles,0.5
mariner_scg_eco1,bench_transmit_setup_room_cycles,1.5
mariner_scg_eco1,bench_tx_clk_shortest_phase_ns,8.333
mariner_scg_eco1,cell_area_um2,535609
mariner_scg_eco1,core_area_um2,7.69134e+06
mariner_scg_eco1,die_area_um2,1.2646e+07
mariner_scg_eco1,excepted_endpoints,1008
mariner_scg_eco1,exceptions,15
mariner_scg_eco1,hold_slack_ns,0.101773
mariner_scg_eco1,max_delays_ns,62.5
mariner_scg_eco1,multicycles,3
mariner_scg_eco1,period_ns,8.333
mariner_scg_eco1,power_mw,93.3255
mariner_scg_eco1,setup_slack_ns,0.517219
mariner_scg_eco1,synth_cells,13613
mariner_scg_eco1,timed_endpoints,37434
mariner_scg_eco1,wire_length_um,1.75398e+06
mariner_scg_eco2,bench_late_records_below_smallest,1
mariner_scg_eco2,bench_latency_cycles_a,312
mariner_scg_eco2,bench_latency_cycles_b,312
mariner_scg_eco2,bench_mcells_per_s,120
mariner_scg_eco2,bench_overflow_records_at_1022,248
mariner_scg_eco2,bench_overflow_records_at_530,1
mariner_scg_eco2,bench_transmit_hold_room_cycles,0.5
mariner_scg_eco2,bench_transmit_setup_room_cycles,1.5
mariner_scg_eco2,bench_tx_clk_shortest_phase_ns,8.333
mariner_scg_eco2,cell_area_um2,559006
mariner_scg_eco2,core_area_um2,7.69134e+06
mariner_scg_eco2,die_area_um2,1.2646e+07
mariner_scg_eco2,excepted_endpoints,1012
mariner_scg_eco2,exceptions,17
mariner_scg_eco2,hold_slack_ns,0.096245
mariner_scg_eco2,max_delays_ns,62.5
mariner_scg_eco2,multicycles,3
mariner_scg_eco2,period_ns,8.333
mariner_scg_eco2,power_mw,97.2836
mariner_scg_eco2,setup_slack_ns,0.237167
mariner_scg_eco2,synth_cells,14263
mariner_scg_eco2,timed_endpoints,37816
mariner_scg_eco2,wire_length_um,2.33908e+06
mariner_scg_eco3,bench_late_records_below_smallest,1
mariner_scg_eco3,bench_latency_cycles_a,312
mariner_scg_eco3,bench_latency_cycles_b,312
mariner_scg_eco3,bench_mcells_per_s,120
mariner_scg_eco3,bench_overflow_records_at_1022,248
mariner_scg_eco3,bench_overflow_records_at_530,1
mariner_scg_eco3,bench_transmit_hold_room_cycles,0.5
mariner_scg_eco3,bench_transmit_setup_room_cycles,1.5
mariner_scg_eco3,bench_tx_clk_shortest_phase_ns,8.333
mariner_scg_eco3,cell_area_um2,558195
mariner_scg_eco3,core_area_um2,7.69134e+06
mariner_scg_eco3,die_area_um2,1.2646e+07
mariner_scg_eco3,excepted_endpoints,1016
mariner_scg_eco3,exceptions,17
mariner_scg_eco3,hold_slack_ns,0.096199
mariner_scg_eco3,max_delays_ns,62.5
mariner_scg_eco3,multicycles,3
mariner_scg_eco3,period_ns,8.333
mariner_scg_eco3,power_mw,97.3187
mariner_scg_eco3,setup_slack_ns,0.28799
mariner_scg_eco3,synth_cells,14206
mariner_scg_eco3,timed_endpoints,37866
mariner_scg_eco3,wire_length_um,2.33636e+06
scg_sector,bench_cluster_path_cycles,12
scg_sector,bench_cycles,24583
scg_sector,cell_area_um2,463822
scg_sector,core_area_um2,1.41963e+06
scg_sector,die_area_um2,1.44228e+06
scg_sector,excepted_endpoints,0
scg_sector,exceptions,1
scg_sector,hold_slack_ns,0.05783
scg_sector,period_ns,8.333
scg_sector,power_mw,16.7953
scg_sector,setup_slack_ns,0.354286
scg_sector,synth_cells,26312
scg_sector,timed_endpoints,22542
scg_sector,wire_length_um,1.69131e+06
scg_sector_eco2,bench_cluster_path_cycles,12
scg_sector_eco2,bench_cycles,24583
scg_sector_eco2,cell_area_um2,499680
scg_sector_eco2,core_area_um2,1.41963e+06
scg_sector_eco2,die_area_um2,1.44228e+06
scg_sector_eco2,excepted_endpoints,0
scg_sector_eco2,exceptions,1
scg_sector_eco2,hold_slack_ns,0.055887
scg_sector_eco2,period_ns,8.333
scg_sector_eco2,power_mw,17.4315
scg_sector_eco2,setup_slack_ns,0.270561
scg_sector_eco2,synth_cells,29467
scg_sector_eco2,timed_endpoints,22806
scg_sector_eco2,wire_length_um,1.89634e+06
