name,figure,value
sap_sector,bench_snapshot_cycles,2087
sap_sector,cell_area_um2,669915
sap_sector,core_area_um2,2.19143e+06
sap_sector,die_area_um2,2.20117e+06
sap_sector,excepted_endpoints,2018
sap_sector,exceptions,8
sap_sector,hold_slack_ns,0.093711
sap_sector,max_delays_ns,24
sap_sector,period_ns,9.76562
sap_sector,power_mw,30.611
sap_sector,setup_slack_ns,1.36106
sap_sector,synth_cells,33433
sap_sector,timed_endpoints,25085
sap_sector,wire_length_um,1.77446e+06
sap_top,bench_snapshot_cycles,2087
sap_top,cell_area_um2,153217
sap_top,core_area_um2,1.48142e+07
sap_top,die_area_um2,1.48142e+07
sap_top,excepted_endpoints,902
sap_top,exceptions,16
sap_top,hold_slack_ns,0.083496
sap_top,max_delays_ns,29
sap_top,period_ns,9.76562
sap_top,power_mw,128.746
sap_top,setup_slack_ns,1.45621
sap_top,synth_cells,3845
sap_top,timed_endpoints,7814
sap_top,wire_length_um,1.47712e+06
sap_top_eco,bench_snapshot_cycles,2087
sap_top_eco,cell_area_um2,154137
sap_top_eco,core_area_um2,1.48142e+07
sap_top_eco,die_area_um2,1.48142e+07
sap_top_eco,excepted_endpoints,902
sap_top_eco,exceptions,16
sap_top_eco,hold_slack_ns,0.084858
sap_top_eco,max_delays_ns,29
sap_top_eco,period_ns,9.76562
sap_top_eco,power_mw,128.747
sap_top_eco,setup_slack_ns,1.45094
sap_top_eco,synth_cells,3875
sap_top_eco,timed_endpoints,7862
sap_top_eco,wire_length_um,1.48491e+06
