name,figure,value
xeng,bench_fill_cycles,2207
xeng,cell_area_um2,1.53683e+06
xeng,core_area_um2,3.81936e+06
xeng,die_area_um2,3.90556e+06
xeng,excepted_endpoints,1962
xeng,exceptions,8
xeng,hold_slack_ns,0.03954
xeng,max_delays_ns,23.79
xeng,period_ns,7.58
xeng,power_mw,103.98
xeng,setup_slack_ns,0.033586
xeng,synth_cells,137557
xeng,timed_endpoints,42224
xeng,wire_length_um,6.78016e+06
xeng_eco,bench_fill_cycles,2207
xeng_eco,cell_area_um2,1.53587e+06
xeng_eco,core_area_um2,3.81936e+06
xeng_eco,die_area_um2,3.90556e+06
xeng_eco,excepted_endpoints,1962
xeng_eco,exceptions,8
xeng_eco,hold_slack_ns,0.049916
xeng_eco,max_delays_ns,23.635
xeng_eco,period_ns,7.27
xeng_eco,power_mw,108.057
xeng_eco,setup_slack_ns,0.043663
xeng_eco,synth_cells,96773
xeng_eco,timed_endpoints,42224
xeng_eco,wire_length_um,6.78135e+06
