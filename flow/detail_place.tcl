source flow/setup.tcl
load_stage stitch
estimate_parasitics -placement

# REPAIR AND LEGALIZE
repair_design
detailed_placement
repair_timing -setup -skip_last_gasp -repair_tns 50 -max_passes 10 -max_utilization 70
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# A placed cell that misses the rails shows here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage place
