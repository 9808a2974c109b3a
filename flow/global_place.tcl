source flow/setup.tcl
load_stage pdn
check_constraints

# GLOBAL PLACEMENT
# Timing-driven: without it the slot table, the resolver and the generators spread apart and
# the accept loop between them missed by 1 to 2 ns. The placer's virtual repair stalled while
# the flow held scan_en by case analysis, and finishes in about 13 minutes with it free.
set density 0.60
global_placement -density $density -routability_driven -timing_driven -pad_left 1 -pad_right 1

save_stage global_place
