source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints

# LAYERS
# Signals on Metal2 to Metal5, with a fifth of each layer's tracks held back, so that the
# detailed router has room around the SRAM pin rows.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.2

set report_dir $stage_dir/reports/route
file mkdir $report_dir
# Nine tenths of the overflow of the first run lay in tiles of no capacity at the SRAMs' pin
# edges, where the pins sit inside the macro outline and only the detailed router can reach
# them, and fifty rounds of rip-up did not move it. Global routing therefore stops after ten
# rounds and leaves the rest to the detailed router, whose DRC count then decides.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
write_guides $stage_dir/route.guide

# ANTENNAS
# Diodes and jumpers go in after detailed routing. Here, the reroute that follows them did
# not finish within 25 minutes on the congested spine.

estimate_parasitics -global_routing
puts [format "after global route: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/setup_ends.rpt

save_stage global_route
