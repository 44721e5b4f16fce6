name,figure,value
sap_sector,bench_snapshot_cycles,2087
sap_sector,cell_area_um2,664666
sap_sector,core_area_um2,2.18412e+06
sap_sector,die_area_um2,2.19385e+06
sap_sector,excepted_endpoints,2002
sap_sector,exceptions,8
sap_sector,hold_slack_ns,0.041539
sap_sector,max_delays_ns,24
sap_sector,period_ns,9.76562
sap_sector,power_mw,30.6998
sap_sector,setup_slack_ns,1.24145
sap_sector,synth_cells,33197
sap_sector,timed_endpoints,25005
sap_sector,wire_length_um,1.77237e+06
