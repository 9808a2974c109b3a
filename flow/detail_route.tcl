source flow/setup.tcl
load_stage global_route
read_guides $stage_dir/route.guide

# DETAILED ROUTING
set report_dir $stage_dir/reports/route
file mkdir $report_dir
# The router runs to its own end, 64 passes. A route that must end early sets DRT_END_ITER,
# and its record says so. Antenna repair follows in flow/antenna.tcl.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1 -or_seed 1

save_stage route_drt
