source flow/setup.tcl
load_stage cts
source flow/route_setup.tcl

# A first global route of the tree database, for its parasitics. flow/global_route.tcl routes
# the repaired placement again, and its overflow is the one judged before detailed routing.
global_route_all $report_dir/congestion_first.rpt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The first routed database broke the slew limit at 1,245 pins and missed hold by up to
# 0.27 ns after extraction, with no repair after the tree. Slew, capacitance and hold are
# repaired here on the global routes' parasitics. Setup is not: it reads about 0.6 ns worse
# here than after extraction, and its last misses are left to the routed database.
estimate_parasitics -global_routing
puts [format "global route before repair: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d slew, %d capacitance misses" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design
repair_timing -hold -hold_margin 0.05 -max_utilization 70
join_fences
detailed_placement -max_displacement {2000 400}
check_placement -verbose

save_stage grt_repair
