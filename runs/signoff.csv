name,figure,value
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
