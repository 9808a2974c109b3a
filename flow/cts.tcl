source flow/setup.tcl
load_stage place
estimate_parasitics -placement

# CLOCK TREE
# The kit's fanout limit of eight binds the tree too, so a leaf buffer drives at most eight
# sinks. Clock wires are estimated on Metal4, where the trunk runs.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -apply_ndr none
repair_clock_nets
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the tree has just set, so the SDC
# is read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 30 -max_passes 10 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

set report_dir $stage_dir/reports/cts
file mkdir $report_dir
puts [format "after the tree: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_clock_skew -setup -corner slow > $report_dir/skew.rpt
report_clock_min_period > $report_dir/min_period.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/hold_ends.rpt

save_stage cts
