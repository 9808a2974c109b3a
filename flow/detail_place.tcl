source flow/setup.tcl
source flow/mouths.tcl
source flow/corners.tcl
load_stage stitch
absorb_into_fences
buffer_fence_mouths
buffer_bank_corners

# PORT BUFFERS
# Every switching port meets a buffer and nothing else inside the block, so that its timing
# at the edge does not follow the logic behind it (sign-off's electrical check, port_buffers,
# failed 94 ports without them). buffer_ports leaves the clock ports to the tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# REPAIR AND LEGALIZE
# A cell left over a bank whose nearest free rows lie in another pair's channel may have to
# travel far, so the legalizer may look further than its default.
repair_design
join_fences
detailed_placement -max_displacement {2000 400}
repair_timing -setup -skip_buffer_removal -repair_tns 50 -max_passes 20 -max_utilization 70
join_fences
detailed_placement -max_displacement {2000 400}
optimize_mirroring
global_connect
check_placement -verbose

# A placed cell that misses the rails shows here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage place
