name,figure,value
tsr,bench_burst_cycles,1098
tsr,cell_area_um2,3.20479e+06
tsr,core_area_um2,5.98926e+06
tsr,die_area_um2,6.20758e+06
tsr,excepted_endpoints,812
tsr,exceptions,12
tsr,hold_slack_ns,0.088589
tsr,max_delays_ns,7.8125
tsr,multicycles,3
tsr,period_ns,7.8125
tsr,power_mw,125.562
tsr,setup_slack_ns,0.826208
tsr,synth_cells,173762
tsr,timed_endpoints,104849
tsr,wire_length_um,8.25229e+06
