name,figure,value
sap_sector,bench_snapshot_cycles,2087
sap_sector,cell_area_um2,565128
sap_sector,core_area_um2,2.06076e+06
sap_sector,die_area_um2,2.07021e+06
sap_sector,excepted_endpoints,2098
sap_sector,exceptions,8
sap_sector,hold_slack_ns,0.039827
sap_sector,max_delays_ns,24
sap_sector,period_ns,9.76562
sap_sector,power_mw,24.2413
sap_sector,setup_slack_ns,0.899716
sap_sector,synth_cells,28085
sap_sector,timed_endpoints,19929
sap_sector,wire_length_um,1.61567e+06
sap_top,bench_snapshot_cycles,2087
sap_top,cell_area_um2,153585
sap_top,core_area_um2,1.38431e+07
sap_top,die_area_um2,1.38431e+07
sap_top,excepted_endpoints,902
sap_top,exceptions,16
sap_top,hold_slack_ns,0.097262
sap_top,max_delays_ns,29
sap_top,period_ns,9.76562
sap_top,power_mw,103.26
sap_top,setup_slack_ns,1.45226
sap_top,synth_cells,3893
sap_top,timed_endpoints,7862
sap_top,wire_length_um,1.44723e+06
