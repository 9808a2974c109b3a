# FINAL PASS
# The last stage on the base's routed database, after flow/post_route.tcl and before the GDS.
# It reads the post-route database's own extraction, after the post-route stage's last
# reroute, which no repair had read before:
#   - every signal net within ELECTRICAL_MARGIN (a share of the limit, 0.02 by default: the
#     reroute of the mended nets moves their neighbours' wires by a few fF) of a slew or
#     capacitance limit at any corner, from the full listing (flow/electrical.tcl), gets a
#     strong buffer at its driver or a repeater;
#   - setup endpoints below the setup margin get their capture clock delayed where the cells
#     around it have room (flow/capture_skew.tcl).
# The changes are routed, the database saved, extracted and reported, and the full listing is
# read again, so that the stage's report says what the reroute left.
# The trial of the electrical part on run E's final database is in
# runs/post_route_fourth_pass.rst.
source flow/routed.tcl
source flow/padding.tcl
source flow/clock_trim.tcl
source flow/clock_skew.tcl
source flow/electrical.tcl
source flow/capture_skew.tcl
set stage_name final_pass
set parasitics_dir $stage_dir/parasitics
set ::clock_tree_built 1
load_stage post_route
source flow/route_setup.tcl
set report_dir $stage_dir/reports/final_pass
start_steps
set margin [expr {[info exists ::env(ELECTRICAL_MARGIN)] ? $::env(ELECTRICAL_MARGIN) : 0.02}]

# MARGINS
# Setup keeps 30 ps, as in the ECO rounds (flow/eco_round.tcl): the new cells are timed
# without wire until the last extraction. Hold keeps post-route's 50 ps. Clock sinks keep
# post-route's insertion limit (2.7 ns less 50 ps) and the specification's clock-pin slew of
# 150 ps.
set setup_margin 0.03
set hold_margin 0.05

# BEFORE
# An extraction ahead of a route runs in a session of its own (flow/routed.tcl).
extract_spef final_pass_before $stage_dir/post_route.odb
read_parasitics final_pass_before
step_done "parasitics"
report_figures final_pass_before
step_done "report before"
set nets [electrical_near_nets before_ $margin]
step_done "listing"

set states_before [start_edits]
step_done "remove fillers"
mend_electrical_nets $nets final_
step_done "slew and capacitance"
delay_capture_clocks $setup_margin $hold_margin [expr {2.7 - 0.05}] 0.15 3
step_done "capture skew"

# ROUTING
set padded [pad_edits $states_before]
legalize_edits $states_before
unpad_edits $padded
step_done "legalization"
unroute_edits $states_before
route_edits

# AFTER
# Saved before the extraction, which drops the router's patches (flow/post_route.tcl).
save_stage final_pass
extract_spef final_pass
read_parasitics final_pass
step_done "extract"
report_figures final_pass
electrical_near_nets after_ 0
if {$::electrical_over} {
    puts "final_pass: $::electrical_over slew or capacitance pin checks over their limit after the reroute"
}
step_done "report after"

# ECO PERIOD
# The headroom for the ECO, as in flow/post_route.tcl.
read_eco_constraints
read_parasitics final_pass
report_figures final_pass_7.27 setup
step_done "report at 7.27 ns"
close $runtimes
