# TIMING ECO ROUND (ECO_ROUND = 1, 2 or 3)
# The 137.5 MHz revision: core_clk at 7.27 ns and axil_clk at 14.54 ns on the frozen routed
# database of the base. A round starts from the database of the round before (the base's
# final.odb for the first), reads its extracted parasitics, repairs setup and then hold at
# the ECO's period, routes what changed, extracts again and reports.
#
# What the specification freezes stays: function, outline, pins, SRAM placement and the
# clock tree's topology. A round only resizes cells, clock buffers included, swaps their
# pins, and inserts buffers on data nets; it adds no flop and connects no clock net anew.
# scripts/eco_count.tcl (make check-eco-count) counts the changes of all rounds together
# against 3% of the frozen instances.
source flow/routed.tcl
source flow/padding.tcl
source flow/clock_trim.tcl
source flow/clock_skew.tcl
source flow/electrical.tcl
set round $::env(ECO_ROUND)
if {$round ni {1 2 3}} {
    error "ECO_ROUND is $round; the specification allows rounds 1 to 3"
}
set stage_name eco_round$round
set parasitics_dir $stage_dir/parasitics
set previous [expr {$round == 1 ? "final" : "eco_round[expr {$round - 1}]"}]
set ::clock_tree_built 1
set ::core_period 7.27
load_stage $previous
read_eco_constraints
source flow/route_setup.tcl
set report_dir $stage_dir/reports/eco_round$round
start_steps

# MARGINS
# The same reasons as in flow/post_route.tcl: new and resized cells are timed on estimates
# until the round's last extraction. Setup keeps 30 ps, which the post-route repair's
# extracted figures followed to within a few ps; hold keeps the base's 50 ps.
set setup_margin 0.03
set hold_margin 0.05

# BEFORE
# The first round extracts the base; a later round reads what the round before it extracted.
if {$round == 1} {
    extract_spef final $stage_dir/final.odb
}
read_parasitics $previous
step_done "parasitics"
report_figures ${stage_name}_before
step_done "report before"
set states_before [start_edits]
step_done "remove fillers"

# SLEW AND CAPACITANCE
# Nets within 2% of a slew or capacitance limit at any corner on the extracted parasitics,
# read from the full listing (flow/electrical.tcl), get a strong buffer at their driver, or a
# repeater half way to their loads where a strong buffer drives them already, before any
# repair estimates a net again. The listing without -violators is read because the
# -violators form left out the SRAM output pin that broke its capacitance limit in the base
# (flow/electrical.tcl).
set electrical_margin [expr {[info exists ::env(ELECTRICAL_MARGIN)] ? $::env(ELECTRICAL_MARGIN) : 0.02}]
mend_electrical_nets [electrical_near_nets before_ $electrical_margin] ${stage_name}_
step_done "slew and capacitance"

# CLOCK BUFFER SIZES
# Pads on the launch clock paths of failing endpoints stronger, the last buffer before their
# capture weaker, where setup around the registers below gains and hold into them, the
# insertion limit (2.7 ns less 50 ps, as in flow/post_route.tcl) and the tree's earliest
# arrival hold (flow/clock_skew.tcl), as does the specification's clock-pin slew of 150 ps,
# judged at every corner, the slow one included. Only buffers whose nets span at most 300 um
# are tried, so that no long clock net is routed again. Sizes only: the tree's topology stays.
set arrivals [clock_sink_arrivals core_clk slow]
lassign [trim_arrival_range $arrivals core_clk] core_early core_late
size_clock_buffers_for_setup $hold_margin [expr {2.7 - 0.05}] $core_early 0.15 300
step_done "clock buffer sizes"

# SETUP
# Sizing first, on every violating endpoint. Rebuffering and cloning build their trees from
# global routes that a routed database has only as they follow its wires (RSZ-0074), and
# removing a buffer could undo a hold repair of the base.
# The resizer times each net of a resized cell on its placement estimate from then on, which
# reads lower than the extraction: round 3 of e045a5c read WNS +0.031 ns after its sizing
# pass, the same sizes on the extracted wires -0.064 ns, and the round's own extraction after
# the reroute -0.071 ns (runs/eco_estimate.rst). Sizing moves no wire, so after each pass the
# extraction that the round started from is read again, which times the new sizes with the
# extracted wires, and the next pass starts from there, until setup meets the margin or a pass
# gains less than 1 ps. Pin swaps are left out: a swapped pin takes its net to another pin,
# which the reroute brought back heavier (runs/eco_estimate.rst).
set extracted_wns [sta::worst_slack -max -corner slow]
for {set pass 1} {$pass <= 5 && $extracted_wns < $setup_margin} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
    read_parasitics $previous
    set last_wns $extracted_wns
    set extracted_wns [sta::worst_slack -max -corner slow]
    puts [format "%s: setup by sizing, pass %d: slow WNS %.3f ns on the extraction" $stage_name $pass $extracted_wns]
    if {$extracted_wns < $last_wns + 0.001} {
        break
    }
}
step_done "setup by sizing"

# Then, on the paths that sizing left, buffers on data nets, estimated from placement as the
# base's slew repair is.
if {[sta::worst_slack -max -corner slow] < 0} {
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
    step_done "setup by buffers"
}

# HOLD
# The sizing can speed up a short path too.
repair_timing -hold -hold_margin $hold_margin -verbose
step_done "hold"

# ROUTING
set padded [pad_edits $states_before]
legalize_edits $states_before
unpad_edits $padded
step_done "legalization"
puts "$stage_name: [unroute_edits $states_before] instances changed in this round"
route_edits

# AFTER
# Saved before the extraction, which drops the router's patches (flow/post_route.tcl). The
# extraction runs in a session of its own while a route may follow (flow/routed.tcl).
save_stage $stage_name
extract_spef $stage_name $stage_dir/$stage_name.odb
read_parasitics $stage_name
step_done "extract"
report_figures $stage_name
step_done "report after"

# ELECTRICAL AFTER THE REROUTE
# The repairs above time their new nets on estimates and the reroute moves wires, so the full
# listing is read again on the round's own extraction; nets over a limit are mended as
# before, routed, saved and extracted once more.
set nets [electrical_near_nets after_ 0]
if {[dict size $nets]} {
    set states_before [start_edits]
    mend_electrical_nets $nets ${stage_name}_after_
    set padded [pad_edits $states_before]
    legalize_edits $states_before
    unpad_edits $padded
    puts "$stage_name: [unroute_edits $states_before] instances changed after the reroute"
    route_edits
    save_stage $stage_name
    extract_spef $stage_name
    read_parasitics $stage_name
    step_done "extract, electrical after the reroute"
    report_figures ${stage_name}_electrical
    electrical_near_nets final_ 0
    step_done "report, electrical after the reroute"
}
close $runtimes
