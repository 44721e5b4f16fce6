name,figure,value
sap_sector,bench_snapshot_cycles,2087
sap_sector,cell_area_um2,668719
sap_sector,core_area_um2,2.19143e+06
sap_sector,die_area_um2,2.20117e+06
sap_sector,excepted_endpoints,2018
sap_sector,exceptions,8
sap_sector,hold_slack_ns,0.010541
sap_sector,max_delays_ns,24
sap_sector,period_ns,9.76562
sap_sector,power_mw,30.6078
sap_sector,setup_slack_ns,1.36635
sap_sector,synth_cells,33433
sap_sector,timed_endpoints,25085
sap_sector,wire_length_um,1.77392e+06
