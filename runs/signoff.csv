name,figure,value
tsr,bench_burst_cycles,1098
tsr,cell_area_um2,2.62323e+06
tsr,core_area_um2,5.11584e+06
tsr,die_area_um2,5.31773e+06
tsr,excepted_endpoints,814
tsr,exceptions,12
tsr,hold_slack_ns,0.085744
tsr,max_delays_ns,7.8125
tsr,multicycles,3
tsr,period_ns,7.8125
tsr,power_mw,95.5685
tsr,setup_slack_ns,1.12054
tsr,synth_cells,148710
tsr,timed_endpoints,79402
tsr,wire_length_um,7.16018e+06
tsr-erasure,bench_burst_cycles,1098
tsr-erasure,cell_area_um2,2.62661e+06
tsr-erasure,core_area_um2,5.11584e+06
tsr-erasure,die_area_um2,5.31773e+06
tsr-erasure,excepted_endpoints,816
tsr-erasure,exceptions,12
tsr-erasure,hold_slack_ns,0.085744
tsr-erasure,max_delays_ns,7.8125
tsr-erasure,multicycles,3
tsr-erasure,period_ns,7.8125
tsr-erasure,power_mw,95.5764
tsr-erasure,setup_slack_ns,0.40263
tsr-erasure,synth_cells,149407
tsr-erasure,timed_endpoints,79463
tsr-erasure,wire_length_um,7.20246e+06
tsr-gear,bench_burst_cycles,1098
tsr-gear,cell_area_um2,2.62538e+06
tsr-gear,core_area_um2,5.11584e+06
tsr-gear,die_area_um2,5.31773e+06
tsr-gear,excepted_endpoints,814
tsr-gear,exceptions,12
tsr-gear,hold_slack_ns,0.085744
tsr-gear,max_delays_ns,7.8125
tsr-gear,multicycles,3
tsr-gear,period_ns,7.8125
tsr-gear,power_mw,95.5304
tsr-gear,setup_slack_ns,0.40263
tsr-gear,synth_cells,148580
tsr-gear,timed_endpoints,79430
tsr-gear,wire_length_um,7.18713e+06
