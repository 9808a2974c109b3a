source flow/setup.tcl
load_stage grt_repair
source flow/route_setup.tcl

# flow/grt_repair.tcl routed the tree database once and repaired on its parasitics. The
# router's incremental mode, after the repair's cells were legalized, had not ended after 15
# minutes on either floorplan, so the whole block is routed again here from the new placement.
global_route_all $report_dir/congestion.rpt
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
