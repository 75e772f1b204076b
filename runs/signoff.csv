name,figure,value
ptx,bench_power_from_ns,3.53384e+06
ptx,bench_power_to_ns,3.77464e+06
ptx,bench_update_cycles,14945
ptx,cell_area_um2,1.19287e+06
ptx,core_area_um2,4.48084e+06
ptx,die_area_um2,8.2944e+06
ptx,excepted_endpoints,23200
ptx,exceptions,15
ptx,hold_slack_ns,0.071875
ptx,max_delays_ns,37.5
ptx,period_ns,7.5
ptx,power_mw,71.2736
ptx,setup_slack_ns,0.306284
ptx,synth_cells,60375
ptx,timed_endpoints,80971
ptx,wire_length_um,5.66323e+06
ptx_eco1,bench_power_from_ns,3.53384e+06
ptx_eco1,bench_power_to_ns,3.77464e+06
ptx_eco1,bench_update_cycles,14945
ptx_eco1,cell_area_um2,1.19526e+06
ptx_eco1,core_area_um2,4.48084e+06
ptx_eco1,die_area_um2,8.2944e+06
ptx_eco1,excepted_endpoints,23212
ptx_eco1,exceptions,15
ptx_eco1,hold_slack_ns,0.071875
ptx_eco1,max_delays_ns,37.5
ptx_eco1,period_ns,7.5
ptx_eco1,power_mw,71.3501
ptx_eco1,setup_slack_ns,0.285103
ptx_eco1,synth_cells,60581
ptx_eco1,timed_endpoints,80998
ptx_eco1,wire_length_um,5.70103e+06
ptx_eco2,bench_power_from_ns,3.53384e+06
ptx_eco2,bench_power_to_ns,3.77464e+06
ptx_eco2,bench_update_cycles,16811
ptx_eco2,cell_area_um2,1.25055e+06
ptx_eco2,core_area_um2,4.48084e+06
ptx_eco2,die_area_um2,8.2944e+06
ptx_eco2,excepted_endpoints,23212
ptx_eco2,exceptions,15
ptx_eco2,hold_slack_ns,0.071876
ptx_eco2,max_delays_ns,37.5
ptx_eco2,period_ns,7.5
ptx_eco2,power_mw,71.4209
ptx_eco2,setup_slack_ns,0.322316
ptx_eco2,synth_cells,60894
ptx_eco2,timed_endpoints,80998
ptx_eco2,wire_length_um,5.78101e+06
