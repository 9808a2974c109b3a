source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints

# LAYERS
# Signals on Metal2 to Metal5. Metal2 carries the cells' pin access and the SRAM pins, so
# most of its tracks are held back from global routing; Metal3 half, the upper layers a
# sixth. With a flat fifth held back the detailed router crowded Metal2 and Metal3.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set report_dir $stage_dir/reports/route
file mkdir $report_dir
# The overflow of the first runs lay over the lower banks, crossed by about 350 nets between
# the channels and the south band; the channel fences now keep those cells apart. Any
# overflow left is reported and judged here before the detailed router starts.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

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
global_route -start_incremental
join_fences
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -max_utilization 70
global_route -start_incremental
join_fences
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_hold.rpt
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
