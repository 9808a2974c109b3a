name,figure,value
xeng,bench_fill_cycles,2269
xeng,cell_area_um2,1.53761e+06
xeng,core_area_um2,3.81936e+06
xeng,die_area_um2,3.90556e+06
xeng,excepted_endpoints,1964
xeng,exceptions,8
xeng,hold_slack_ns,0.034671
xeng,max_delays_ns,23.79
xeng,period_ns,7.58
xeng,power_mw,107.809
xeng,setup_slack_ns,0.034523
xeng,synth_cells,136874
xeng,timed_endpoints,42386
xeng,wire_length_um,6.82239e+06
xeng_eco,bench_fill_cycles,2269
xeng_eco,cell_area_um2,1.5366e+06
xeng_eco,core_area_um2,3.81936e+06
xeng_eco,die_area_um2,3.90556e+06
xeng_eco,excepted_endpoints,1964
xeng_eco,exceptions,8
xeng_eco,hold_slack_ns,0.050169
xeng_eco,max_delays_ns,23.635
xeng_eco,period_ns,7.27
xeng_eco,power_mw,111.975
xeng_eco,setup_slack_ns,0.030514
xeng_eco,synth_cells,96535
xeng_eco,timed_endpoints,42386
xeng_eco,wire_length_um,6.82287e+06
