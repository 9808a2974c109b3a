source flow/setup.tcl
load_stage pdn
check_constraints

# GLOBAL PLACEMENT
# Not timing-driven: its virtual repair_design stalled for over 15 minutes on this
# netlist (scan_en alone has about 9,900 loads). Repair follows in detailed placement.
set density 0.60
global_placement -density $density -routability_driven -pad_left 1 -pad_right 1

save_stage global_place
