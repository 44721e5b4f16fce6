name,figure,value
sap_sector,bench_snapshot_cycles,2087
sap_sector,cell_area_um2,563714
sap_sector,core_area_um2,2.06155e+06
sap_sector,die_area_um2,2.07101e+06
sap_sector,excepted_endpoints,2096
sap_sector,exceptions,8
sap_sector,hold_slack_ns,0.042268
sap_sector,max_delays_ns,24
sap_sector,period_ns,9.76562
sap_sector,power_mw,23.3362
sap_sector,setup_slack_ns,1.20964
sap_sector,synth_cells,28167
sap_sector,timed_endpoints,19933
sap_sector,wire_length_um,1.60767e+06
sap_top,bench_snapshot_cycles,2087
sap_top,cell_area_um2,162124
sap_top,core_area_um2,1.38431e+07
sap_top,die_area_um2,1.38431e+07
sap_top,excepted_endpoints,1010
sap_top,exceptions,16
sap_top,hold_slack_ns,0.086124
sap_top,max_delays_ns,29
sap_top,period_ns,9.76562
sap_top,power_mw,100.107
sap_top,setup_slack_ns,1.18592
sap_top,synth_cells,4187
sap_top,timed_endpoints,8196
sap_top,wire_length_um,1.4622e+06
