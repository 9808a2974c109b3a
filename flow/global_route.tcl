source flow/setup.tcl
load_stage grt_repair
set ::clock_tree_built 1
read_constraints
source flow/route_layers.tcl

set report_dir $stage_dir/reports/route
file mkdir $report_dir
# flow/grt_repair.tcl routed the tree database once and repaired on its parasitics. The
# router's incremental mode, after the repair's cells were legalized, had not ended after 15
# minutes on either floorplan, so the whole block is routed again here from the new placement.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
check_placement -verbose
write_guides $stage_dir/route.guide

# ANTENNAS
# Diodes and jumpers go in after detailed routing. Here, the reroute that follows them did
# not finish within 25 minutes on the congested spine.

estimate_parasitics -global_routing
puts [format "after global route: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d slew, %d capacitance misses" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/setup_ends.rpt

save_stage global_route
