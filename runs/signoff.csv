name,figure,value
tsr,bench_burst_cycles,1098
tsr,cell_area_um2,2.19872e+06
tsr,core_area_um2,4.35578e+06
tsr,die_area_um2,4.54224e+06
tsr,excepted_endpoints,814
tsr,exceptions,12
tsr,hold_slack_ns,0.05687
tsr,max_delays_ns,7.8125
tsr,multicycles,3
tsr,period_ns,7.8125
tsr,power_mw,68.19
tsr,setup_slack_ns,0.953411
tsr,synth_cells,118457
tsr,timed_endpoints,64839
tsr,wire_length_um,5.63342e+06
tsr-erasure,bench_burst_cycles,1098
tsr-erasure,cell_area_um2,2.2017e+06
tsr-erasure,core_area_um2,4.35578e+06
tsr-erasure,die_area_um2,4.54224e+06
tsr-erasure,excepted_endpoints,816
tsr-erasure,exceptions,12
tsr-erasure,hold_slack_ns,0.057841
tsr-erasure,max_delays_ns,7.8125
tsr-erasure,multicycles,3
tsr-erasure,period_ns,7.8125
tsr-erasure,power_mw,68.1782
tsr-erasure,setup_slack_ns,0.760997
tsr-erasure,synth_cells,118601
tsr-erasure,timed_endpoints,64900
tsr-erasure,wire_length_um,5.67281e+06
tsr-gear,bench_burst_cycles,1098
tsr-gear,cell_area_um2,2.20042e+06
tsr-gear,core_area_um2,4.35578e+06
tsr-gear,die_area_um2,4.54224e+06
tsr-gear,excepted_endpoints,814
tsr-gear,exceptions,12
tsr-gear,hold_slack_ns,0.05687
tsr-gear,max_delays_ns,7.8125
tsr-gear,multicycles,3
tsr-gear,period_ns,7.8125
tsr-gear,power_mw,68.1387
tsr-gear,setup_slack_ns,0.760998
tsr-gear,synth_cells,118552
tsr-gear,timed_endpoints,64867
tsr-gear,wire_length_um,5.65625e+06
