Runs
====

Every run of the implementation flow that decided something is listed here, failed ones too.
Figures are at the slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C) with the functional constraints, 5% derates and 3% setup uncertainty, unless a column says otherwise.
Timing before the clock tree uses ideal clocks and placement parasitics, so it is an estimate of what the routed design will show.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - at 7.27 ns: WNS, TNS, failing endpoints
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 1,244,684 (buffers removed)
     -
     - first_synthesis.rst
   * - first placement, 7.58 ns
     - detailed placement
     - -4.698
     -
     - -8,846.9
     - -0.204 (fast, ideal clocks)
     - 1.136 (placer's congestion estimate)
     - not routed
     - 1,542,957
     - first_placement.rst
   * - first placement, timed at 7.27 ns
     - detailed placement
     - -4.999
     -
     - -10,644.7
     - -0.204 (fast, ideal clocks)
     -
     - not routed
     - 1,542,957
     - first_placement.rst
   * - synthesis at N = 12 (6139a68)
     - synthesis
     -
     -
     -
     -
     -
     - 1,100,270 (buffers removed)
     -
     - synthesis_n12.rst
   * - placement at N = 12, not timing-driven (ab9f05d)
     - detailed placement
     - -1.021
     -
     -
     - -0.201 (fast, ideal clocks)
     - 16.9% of tiles (placer's estimate)
     - not routed
     -
     - placement_n12.rst
   * - placement at N = 12, not timing-driven (c31a817)
     - detailed placement
     - -2.169
     -
     - -171.2
     - -0.203 (fast, ideal clocks)
     -
     - not routed
     -
     - placement_n12.rst
   * - placement at N = 12, timing-driven, 7.58 ns (b05043f)
     - detailed placement
     - -0.017
     -
     - -0.078
     - -0.258 (fast, ideal clocks)
     - 17.2% of tiles (placer's estimate)
     - not routed
     - 1,385,118 (cells only)
     - placement_n12.rst
   * - the same database timed at 7.27 ns
     - detailed placement
     - -0.317
     -
     - -17.901
     - -0.258 (fast, ideal clocks)
     -
     - not routed
     -
     - placement_n12.rst
   * - clock tree, 7.58 ns (58c5ac8)
     - clock tree
     - -0.165
     -
     -
     - -0.538 (fast)
     -
     - not routed
     -
     - route_n12.rst
   * - first global route (58c5ac8)
     - global routing, stopped
     -
     -
     -
     - 10,594
     -
     -
     -
     - route_n12.rst
   * - second global route (aea4c36)
     - global routing
     - -1.819
     -
     -
     - -1.051 (fast)
     - 6,890
     - 8,658 when the detailed router was stopped after its tenth pass
     -
     - route_n12.rst
   * - fenced placement, 7.58 ns (594551f and later)
     - detailed placement
     - -0.034
     -
     - -0.111
     - -0.192 (fast, ideal clocks)
     -
     - not routed
     - 2,183,313 (with macros)
     - channels.rst
   * - the same database timed at 7.27 ns
     - detailed placement
     - -0.335
     -
     - -11.127
     - -0.192 (fast, ideal clocks)
     -
     - not routed
     -
     - channels.rst
   * - global route with fences, no mouth buffers (scratch)
     - global routing
     - -1.230
     -
     -
     - -0.239 (fast)
     - 4,852
     - not routed
     -
     - channels.rst
   * - first full pass (4bbd2ac): tree
     - clock tree
     - -0.105
     -
     -
     - +0.008 (fast)
     -
     - not routed
     -
     - first_full_pass.rst
   * - first full pass (4bbd2ac): global route
     - global routing
     - -0.608
     -
     -
     - -0.449 (fast)
     - 4,857
     -
     -
     - first_full_pass.rst
   * - first full pass (4bbd2ac): routed, extracted, sign-off timing
     - GDS and whole sign-off
     - -0.539
     -
     - -5.389
     - -0.267 (typical), -0.213 (slow)
     - 4,857 at global routing
     - 7,255 (router); 12 LVS shorts; 12 antenna nets
     - 2,183,313 placed (with macros)
     - first_full_pass.rst
   * - mouth buffers outside the channels (scratch, not taken)
     - global routing
     -
     -
     -
     - 6,092
     -
     -
     -
     - channels.rst
   * - channel cells on their sites, 80 um channels (scratch, not taken)
     - global routing
     - -1.811
     -
     -
     - -0.387 (fast)
     - 5,397
     -
     -
     - channels.rst
   * - 150 um channels (376760f and later): tree
     - clock tree and repair
     - -0.086
     -
     -
     - +0.048 (fast)
     -
     - not routed
     -
     - second_full_pass.rst
   * - 150 um channels: first global route, before repair
     - global routing
     - -0.629
     -
     -
     - -0.415 (fast)
     - 654
     -
     -
     - second_full_pass.rst
   * - 150 um channels: global route after repair
     - global routing
     - -0.463
     -
     -
     - -0.259 (fast)
     - 645
     -
     -
     - second_full_pass.rst
   * - second full pass (8f62f64): routed, extracted, sign-off timing
     - GDS and whole sign-off
     - -0.303
     -
     - -4.993
     - -0.231 (fast), -0.140 (typical), -0.076 (slow)
     - 645 at global routing
     - 1,754 (router); 430 (sign-off routing check), 36 shorts; 1 LVS short; 1 DRC marker
     - 1,530,461 placed standard cells
     - second_full_pass.rst
   * - closure: mouth buffers before placement, banks by region adjustment (scratch)
     - first global route
     -
     -
     -
     -
     - 442
     -
     -
     - closure.rst
   * - closure: and region adjustments beside the lower banks (scratch, not taken)
     - first global route
     -
     -
     -
     -
     - 2,273
     -
     -
     - closure.rst
   * - closure: balanced tree at 400 um, platform clock estimate
     - clock tree and repair
     - -0.125
     -
     -
     - -0.006 (fast)
     -
     - not routed
     -
     - closure.rst
   * - closure: obstructions over the banks
     - first global route
     -
     -
     -
     -
     - 524
     -
     -
     - closure.rst
   * - closure: corner buffers, first version
     - first global route, before repair
     - -1.250
     -
     -
     - -0.076 (fast)
     - 565
     -
     -
     - closure.rst
   * - closure: corner buffers, second version
     - clock tree and repair
     - -0.187
     -
     -
     - -0.002 (fast)
     -
     - not routed
     -
     - closure.rst
   * - closure: corner buffers, second version
     - global route after repair
     - -0.653
     - -0.953, -115.561, 509
     - -16.519
     - -0.102 (fast)
     - 621
     - not routed
     -
     - closure.rst
   * - closure: second version, detailed route (ad4e725)
     - detailed route, 64 passes
     -
     -
     -
     -
     - 621
     - 178 violations, stalled over bank 4
     -
     - closure_routed.rst
   * - closure: Metal2 and Metal3 adjustments 0.5 and 0.35
     - global route after repair
     - -0.753
     - -1.053, -166.359, 624
     - -37.746
     - -0.128 (fast)
     - 0
     - 0 after 8 passes, antennas 0
     -
     - closure_routed.rst
   * - closure: routed, before post-route repair
     - detailed route, antennas, fill; own extraction
     - -2.472
     -
     - -23.159
     - -0.071 (fast), -0.005 (typical)
     - 0
     - 0
     -
     - closure_routed.rst
   * - closure: post-route repair, sign-off (33a37bd)
     - GDS, whole sign-off
     - -0.796
     - -1.097, -27.718, 190 (own extraction)
     - -2.451
     - -0.035 (slow)
     - 0
     - 19,212 in the routing check (patches dropped by extraction), 10 DRC, 1 LVS short
     - 1,539,097
     - closure_routed.rst
   * - third full pass (fe21d6c): global route after repair
     - global route
     - -0.683
     - -0.984, -158.255, 606
     - -31.567
     - -0.043 (fast)
     - 0
     - 0 after 8 passes, antennas 0
     -
     - closure_third_pass.rst
   * - third full pass: routed, before post-route repair, whole sign-off
     - detailed route, antennas, fill; GDS
     - -0.673
     -
     - -8.657
     - -0.080 (fast), -0.046 (typical), -0.003 (slow)
     - 0
     - 0 routing, 0 DRC, LVS clean
     - 1,525,602
     - closure_third_pass.rst
   * - third full pass: post-route repair (stopped)
     - reroute of the repair, 16th pass
     -
     -
     -
     -
     - 0
     - 45 after 16 passes, one tile beside bank 4
     -
     - closure_third_pass.rst
   * - post-route repair B, third pass (1055cd2), with repair_design
     - reroute, 6th pass (stopped)
     -
     -
     -
     -
     - 0
     - 1,004 after 6 passes, all in the corner beside bank 4
     -
     - post_route_third_pass.rst
   * - ECO round 1 trial on the unrepaired routed database (2dc86fe)
     - rerouted and extracted, 7.27 ns
     - -0.717 (at 7.27)
     - -0.717, -9.3, 65 (from -0.974, -62.0, 341)
     - -9.292
     - +0.011 (fast)
     - 0
     - 0 router violations; 473 instances changed (0.49%)
     -
     - post_route_third_pass.rst
   * - post-route repair C, third pass (a48f43a), recorded sign-off of final.odb
     - post-route repair, two passes; GDS; whole sign-off
     - -0.522
     - -0.822, -18.609, 155 (flow extraction)
     - -0.780
     - +0.040 (fast), +0.095 (typical), +0.126 (slow)
     - 0
     - 0 routing, 0 DRC, LVS clean
     - 1,536,868
     - post_route_third_pass.rst
   * - ECO round 1 on final.odb (6ec48ba)
     - rerouted and extracted, 7.27 ns
     - -0.275 (at 7.27, flow extraction)
     - -0.275, -2.449, 29
     - -2.449
     - +0.050 (fast)
     - 0
     - 0 router violations
     -
     - post_route_third_pass.rst
   * - post-route repair D, third pass's routed database (03c7b82): pads above late sinks taken out
     - stopped in its second pass
     -
     -
     -
     - -0.597 (slow), -0.605 (typical), -0.572 (fast), first-pass extraction
     - 0
     - 0 router violations after the first reroute
     -
     - post_route_fourth_pass.rst
   * - post-route repair E, third pass's routed database (0bcc30e); final.odb
     - post-route repair, two passes; GDS
     - -0.105 (flow extraction; -0.10452 sign-off)
     - -0.405, -16.515, 149 (flow extraction)
     - -0.209
     - +0.034 (fast), +0.095 (typical), +0.129 (slow)
     - 0
     - 0 router violations
     -
     - post_route_fourth_pass.rst
   * - ECO round 1 on run E's final.odb (27be8b9)
     - rerouted and extracted, 7.27 ns
     - -0.260 (at 7.27, flow extraction)
     - -0.260, -1.909, 32
     - -1.909
     - +0.030 (fast)
     - 0
     - 0 router violations
     -
     - post_route_fourth_pass.rst
   * - ECO round 2 on round 1 (27be8b9), not taken
     - rerouted and extracted, 7.27 ns
     - -0.380 (at 7.27, flow extraction)
     - -0.380, -2.494, 34
     - -2.494
     - +0.050 (fast)
     - 0
     - 0 router violations
     -
     - post_route_fourth_pass.rst
   * - release run: make signoff from a clean checkout of 3a82cc7, then signoff run --release on each level
     - both GDS, both sign-offs (OPEN), own checks (clock check fails), --release (FAIL)
     - -0.10452 (sign-off)
     - ECO revision: -0.260, -1.701, 27 (sign-off)
     - -0.209
     - +0.034 (fast)
     - 0
     - 0 (sign-off drc, routing and lvs pass)
     - 1.53681e+06 (sign-off cell_area_um2, base)
     - release_1_0.rst
   * - electrical pass on run E's final.odb (trial, flow/electrical_pass.tcl of a8900d9, since moved into flow/electrical.tcl and the final pass), not taken
     - rerouted and extracted, 7.58 ns
     - -0.105 (flow extraction; -0.10495 sign-off)
     -
     - -0.212
     - +0.034 (fast)
     - 0
     - 0 router violations; slew and capacitance 0 pins (flow extraction; sign-off electrical items pass)
     -
     - post_route_fourth_pass.rst
   * - final pass on run E's post-route database (e045a5c); final.odb
     - electrical listing and capture-clock delay, rerouted; GDS; base sign-off
     - +0.035 (flow extraction; +0.034523 sign-off)
     - -0.266, -15.494, 148 (flow extraction, scan_en paths included)
     - 0
     - +0.035 (fast; +0.034688 sign-off)
     - 0
     - 0 router violations; sign-off drc, routing, antenna and lvs pass; SIGNOFF PASS xeng
     - 1.53761e+06 (sign-off cell_area_um2)
     - final_pass.rst
   * - ECO rounds 1 to 3 on the final pass's database (e045a5c; ECO_ROUNDS = 3 from 44c7146); eco.odb
     - three rounds rerouted and extracted; ECO sign-off (OPEN on slack); own checks (clock check fails)
     - -0.071 (at 7.27; -0.070947 sign-off)
     - -0.071, -0.224, 9 (sign-off); round 1 alone -0.137, -0.898, 20 (sign-off)
     - -0.224
     - +0.050 (fast)
     - 0
     - 0 router violations; sign-off drc, routing, antenna, lvs, frozen and equiv pass
     - 1.5365e+06 (sign-off cell_area_um2)
     - final_pass.rst
   * - make signoff from a clean checkout of 7a9c6ea (stage databases copied; no stage rebuilt)
     - both whole sign-offs and the own checks
     - +0.035 (+0.034523 sign-off); ECO -0.070947 at 7.27
     - ECO: -0.071, -0.224, 9 (sign-off)
     - 0; ECO -0.224
     - +0.035 (fast); ECO +0.050
     - 0
     - SIGNOFF PASS xeng, 28 passed (lock not applicable in the clone, passed alone); xeng_eco OPEN on slack; clock check fails on both
     - 1.53761e+06 (sign-off cell_area_um2)
     - signoff_clean_7a9c6ea.rst
   * - tree trial 1: balance on global routes before the repair (b874706)
     - detailed route (0 violations); clock check on the flow's extraction
     - -0.911 (global route)
     -
     -
     - -0.042 (fast, global route)
     - 0
     - core_clk 2.227 to 2.738 ns, skew 0.511 ns (routed, flow's extraction); axil_clk 2.797 to 2.825 ns
     -
     - tree_on_global_routes.rst
   * - tree trial 1b: trial 1 through the post-route repair with the core pad trim (98bc902)
     - post-route repair
     - -0.144 (flow extraction, 4 endpoints)
     - -0.445, -12.562, 120 (flow extraction)
     - -0.365
     - +0.048 (fast)
     - 0
     - routed, no slew or capacitance pin over; clock check: core_clk 2.228 to 2.857 ns, skew 0.629 ns; axil_clk 2.531 to 2.559 ns
     -
     - tree_on_global_routes.rst
   * - tree trial 2: as 1, with a setup rule and the axil_clk trim (1394f6b), not routed
     - global route
     - -0.702 (global route)
     -
     -
     - -0.061 (fast, global route)
     - 0
     - core_clk 2.160 to 2.782 ns on the global routes
     -
     - tree_on_global_routes.rst
   * - tree trial 3: balance inside the global-route stage (39caf06), not routed
     - global route
     - -0.675 (global route)
     -
     -
     - -0.140 (fast, global route)
     - 0
     - core_clk 2.209 to 2.681 ns on the global routes (run E: 2.207 to 2.689)
     -
     - tree_on_global_routes.rst
   * - flow checks on bad inputs
     - each stops where intended
     -
     -
     -
     -
     -
     -
     -
     - flow_checks.rst
   * - make test on clean clones of 49b6d80 (targets one after another) and of b5e7efb, which runs its checks side by side
     - synthesis to stitch with the test command's checks; 1,788 s in .ci/run (global placement 23.9 min)
     -
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - ECO sizing probe on round 2 of e045a5c (scripts/eco_size_probe.tcl, PROBE_ROUND=3)
     - round 3's steps up to its sizing pass, not routed
     -
     - sizing pass's own timing +0.031; same sizes on the extraction -0.064; round 3's extraction -0.071
     -
     -
     -
     -
     -
     - eco_estimate.rst
   * - ECO trial: sizing timed on the extraction after each pass (runs/eco_trials/0001), round 1 on final.odb of e045a5c; stopped in round 2
     - round 1 rerouted and extracted
     -
     - -0.271, -1.192, 15 (flow extraction; -0.025 before the reroute); e045a5c's round 1 -0.137, -1.198, 25
     -
     - +0.050 (fast)
     -
     -
     -
     - eco_estimate.rst
   * - ECO trial 2: sizing timed on the extraction, no pin swaps (d7f3da8 on the trial branch; now flow/eco_round.tcl), three rounds on final.odb of e045a5c; eco.odb
     - three rounds rerouted and extracted; GDS; equivalence and instance count; ECO sign-off
     - +0.031 (at 7.27; +0.030514 sign-off)
     - rounds 1 to 3: -0.069, -0.323, 6; -0.009, -0.009, 1; +0.031, 0, 0 (flow extraction)
     - 0
     - +0.050 (fast; +0.050169 sign-off)
     - 0
     - 0 router violations; sign-off drc, routing, antenna, lvs, frozen and equiv pass; SIGNOFF FAIL only on the pending row xeng_eco:slack, then SIGNOFF PASS xeng_eco, 30 passed, with the row removed
     - 1.5366e+06 (sign-off cell_area_um2)
     - eco_estimate.rst
   * - RTL of 82b62ba: fan-in check of the handshake, request and list flops, and the bench's reset runs
     - RTL
     -
     -
     -
     -
     -
     -
     -
     - reset_crossing.rst
   * - .ci/run on a clean clone of b59cf76, at the lowest priority beside a detailed route
     - synthesis to stitch with the test command's checks; 1,624 s (global placement 19.4 min)
     -
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - layout of the RTL of 82b62ba, synthesis to the final pass (flow of e045a5c unchanged); final.odb
     - GDS; base sign-off
     - +0.034 (flow extraction; +0.033586 sign-off)
     - -0.267, -12.642, 125 (flow extraction)
     - 0
     - +0.050 (fast; +0.03954 sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS xeng, 29 passed
     - 1.5368e+06 (sign-off cell_area_um2)
     - layout_82b62ba.rst
   * - ECO rounds 1 to 3 on that final.odb; eco.odb, with make -j2 signoff and its own checks
     - three rounds rerouted and extracted; GDS; both sign-offs; own checks; views
     - +0.044 (at 7.27; +0.043663 sign-off)
     - rounds 1 to 3: +0.014, +0.044, +0.044 (flow extraction)
     - 0
     - +0.050 (fast; +0.049916 sign-off)
     - 0
     - SIGNOFF PASS xeng_eco, 30 passed; every own check passes on both revisions, the clock check included (core_clk 2.229 to 2.656 ns, skew 0.428 ns on the base)
     - 1.5359e+06 (sign-off cell_area_um2)
     - layout_82b62ba.rst
   * - .ci/run on a clean clone of f56d441, nothing else running
     - synthesis to stitch with the test command's checks; 852 s (global placement 10.8 min)
     -
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - signoff run --release on both levels of the layout of 82b62ba
     - both levels' release bars
     - +0.033586 (base); +0.043663 at 7.27 (ECO)
     -
     - 0
     - +0.03954; +0.049916 (fast)
     - 0
     - SIGNOFF PASS xeng, 30 passed; SIGNOFF PASS xeng_eco, 31 passed
     -
     - layout_82b62ba.rst
