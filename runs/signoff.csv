name,figure,value
xeng,bench_fill_cycles,2269
xeng,cell_area_um2,1.53687e+06
xeng,core_area_um2,3.81936e+06
xeng,die_area_um2,3.90556e+06
xeng,excepted_endpoints,1964
xeng,exceptions,8
xeng,hold_slack_ns,0.040371
xeng,max_delays_ns,23.79
xeng,period_ns,7.58
xeng,power_mw,107.837
xeng,setup_slack_ns,-0.521689
xeng,synth_cells,136874
xeng,timed_endpoints,42386
xeng,wire_length_um,6.84073e+06
