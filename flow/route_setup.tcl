# Sourced by the global-route stages after load_stage: the constraints with the built tree,
# the routing layers and the report folder.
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

# The whole block is routed with up to 30 rounds against congestion, and what is left is
# written to the report rather than stopping the stage.
proc global_route_all {report} {
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose
}
