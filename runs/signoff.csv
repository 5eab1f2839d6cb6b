name,figure,value
tsr,bench_burst_cycles,1098
tsr,cell_area_um2,2.60238e+06
tsr,core_area_um2,5.11761e+06
tsr,die_area_um2,5.31955e+06
tsr,excepted_endpoints,814
tsr,exceptions,12
tsr,hold_slack_ns,0.079381
tsr,max_delays_ns,7.8125
tsr,multicycles,3
tsr,period_ns,7.8125
tsr,power_mw,99.619
tsr,setup_slack_ns,0.929335
tsr,synth_cells,148928
tsr,timed_endpoints,79398
tsr,wire_length_um,7.15725e+06
