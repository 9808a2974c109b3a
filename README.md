# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, with nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.
Its planned size of about 33,000 standard cells was corrected by trial synthesis to 65,225 cells at 12 baselines in flight, since the pairing buffer, the 32 multipliers and the bank queues take most of them whatever N is (doc/specification.rst, Sizes; runs/synthesis_n12.rst).

![placement with the channels and the clock trunk](runs/layout_82b62ba_floorplan.png)

The placement of the present layout (runs/layout_82b62ba.rst): SRAMs, cell density, the channel fences and the clock trunk.

Two revisions share the pins and the outline: the base at 132 MHz and a timing ECO of it at 137.5 MHz (flow/eco_round.tcl, signoff/xeng_eco.toml).
The RTL changed at 82b62ba for two faults in how a reset assertion reaches the AXI4-Lite front end and the list (runs/reset_crossing.rst), and the block was laid out again from it.
On that layout both levels gave SIGNOFF PASS (the base 29 passed, the ECO revision 30 passed) and every own check passed on both revisions, the clock insertion and skew check included, in `make -j2 signoff SIGNOFF_ARGS=--record`, and `signoff run --release` gave SIGNOFF PASS on both levels too (runs/layout_82b62ba.rst).
The databases were built by `make` from an empty build folder in the project's checkout, at commits whose flow inputs equal those of bb0e639, in three make calls (to the placement, to the base GDS, then `make -j2 signoff`).
The design is not yet signed off: that takes one `make signoff` from a clean checkout with the same result, and that run has not been made on this RTL.

## Targets and results

The figures come from the recorded sign-off runs of both levels and the own checks of `make -j2 signoff` on the layout of the RTL of 82b62ba (runs/layout_82b62ba.rst), unless the row says otherwise. Figures marked estimate rest on the flow's own extraction or on a typical-corner model.

| target | specification | base, 132 MHz | ECO, 137.5 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS from one `make signoff` on a clean checkout | SIGNOFF PASS, 29 passed, and own checks pass, in the project's checkout; no clean-checkout run yet | SIGNOFF PASS, 30 passed, and own checks pass, in the project's checkout; no clean-checkout run yet | runs/layout_82b62ba.rst |
| core clock | 7.58 ns, 7.27 ns after the ECO | setup WNS +0.034 ns, no endpoint fails; hold met at every corner and in both modes (+0.040 ns fast) | after 3 rounds: setup WNS +0.044 ns, no endpoint fails; hold met (+0.050 ns fast) | runs/layout_82b62ba.rst |
| fill time, balanced list | at most 2,360 cycles for a list that draws equally on every bank, with at most one baseline in eight on a single bank, counted over the whole list and in any positions | 2,207 cycles, bench `workload` at N = 12 (RTL; 2,269 on the RTL of c31a817) | same RTL | runs/reset_crossing.rst |
| standard cells | 65,225, corrected from about 33,000 by trial synthesis (size check 66,000) | 65,564 logic cells; 97,255 signal nets routed | 123 instances changed in three rounds | runs/synthesis_n12.rst, sign-off size check |
| die outline | locked goal 3,905,000 to 3,906,000 um2, 1.4:1 | 2332.32 x 1674.54 um, 3,905,563 um2 | frozen | flow/floorplan.tcl |
| clock insertion delay | at most 2.7 ns, slow corner, every sink | core_clk 2.229 to 2.656 ns, axil_clk 2.538 to 2.566 ns (own check, sign-off SPEF) | core_clk 2.231 to 2.656 ns, axil_clk 2.538 to 2.566 ns (own check) | own check |
| clock skew | at most 0.6 ns | 0.428 ns core_clk, 0.028 ns axil_clk (own check) | 0.425 ns core_clk, 0.028 ns axil_clk (own check) | own check |
| slew, capacitance | 1 ns, Liberty limits | 0 pins over; worst slew 0.981 ns, worst capacitance 62.01 fF of 64 fF (SRAM output) | 0 pins over; worst slew 0.979 ns, worst capacitance 62.01 fF | sign-off electrical check |
| clock-pin slew | at most 150 ps, typical corner | 69.5 ps | 69.5 ps | sign-off clocks check |
| routing, DRC, LVS | clean | 0 routing violations, 0 DRC markers, LVS clean (496,279 instances), 0 antennas | the same (496,575 instances); frozen items and equivalence pass | sign-off |
| scan shift | all eight chains | pass (9,794 scan flops) | pass (9,794 scan flops) | own check |
| line and branch coverage | 90% | 100% of lines, 99.3% of branches | same RTL | sign-off coverage check |
| mutants | 26 of 30 | 27 of 30 (18 of 20 in control logic) | same RTL | sign-off mutants check, runs/reset_crossing.rst |
| power on the workload | | 104.0 mW (typical corner, estimate) | 108.1 mW (typical corner, estimate) | sign-off power check |
| static IR drop | 3% per rail | 0.117% (1.40 mV) | 0.122% (1.46 mV) | sign-off ir check |
| ECO changes | at most 3% of instances, no flop added, each round equivalent | | three rounds: 123 of 97,278 instances (0.126%; 18 added, 105 resized, 71 moved), no flop added, each round equivalent (make eco-equiv) | own checks |

## Release 1.0

Release 1.0 is commit 3a82cc7: both revisions, the base at 132 MHz and the ECO revision at 137.5 MHz, from the databases that its release run rebuilt.
That run (runs/release_1_0.rst) is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of the commit, followed by `signoff run --release` on each level, from 22:20 UTC on 2026-12-24 to 03:08 UTC on 2026-12-25.

| level | `make signoff` verdict | `signoff run --release` verdict | open |
|---|---|---|---|
| xeng, 132 MHz | SIGNOFF OPEN, 27 passed | SIGNOFF FAIL, 28 passed | slack (setup -0.105 ns at 5 endpoints), electrical (2 slew pins, 1 SRAM output capacitance) |
| xeng_eco, 137.5 MHz, ECO round 1 | SIGNOFF OPEN, 28 passed | SIGNOFF FAIL, 29 passed | slack (setup -0.260 ns at 27 endpoints), electrical (2 slew pins, 1 SRAM output capacitance) |
| own checks, both revisions | floorplan, reset, scan shift, ECO equivalence and instance count pass; the clock check fails | | core_clk insertion 2.989 ns (base) and 2.990 ns (ECO) against 2.7 ns, skew 0.682 ns against 0.6 ns |

The release is not signed off: `make signoff` failed on the own clock check, and both levels' sign-off verdicts are OPEN.
It goes on from the best routed databases of both revisions, which the run rebuilt byte for byte (the GDS files apart from their date fields), and from the views that `make views` builds from them.
What is open is listed under Open items below and in signoff/pending.
After release 1.0 the flow gained the final pass (flow/final_pass.tcl, e045a5c) and the ECO revision its second and third rounds, so both final databases differ from the release's; the base's sign-off run gave SIGNOFF PASS on its new database (runs/final_pass.rst) and the ECO revision's on the rounds of the present flow/eco_round.tcl (runs/eco_estimate.rst), neither from a clean checkout, and no release has been declared from them. The RTL has changed since (82b62ba). `make signoff` now also tests each verdict line for SIGNOFF PASS (the sign-off's exit code is 0 for OPEN too), and signoff/xeng.toml names its database through a `database` var that defaults to final.

## RTL freeze

The RTL was frozen at commit c31a817 and changed once since, at 82b62ba, for the reset faults above (runs/reset_crossing.rst, doc/design_review.rst, C2).
A later RTL change needs a reason from a report, a review or a failing test, and its commit message names it.
The die outline above is what that netlist and the 50% starting utilization give, 1.4:1 with the long side east-west. The locked limits carry it as a goal (die_area_um2 from 3,905,000 to 3,906,000 um2), and flow/floorplan.tcl fixes the core and die at those numbers; the floorplan check reports the utilization that the netlist gives in that core.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, sizes, clocking, floorplan and power grid.
- `doc/interface.rst`: ports, registers, and what happens where requests meet.
- `doc/units.rst`: the signals between units.
- `doc/design_review.rst`: the review table.
- `doc/testbench.rst`: the bench and its runs.
- `doc/integration.rst`: integration notes for the chip top, with the hand-off views.
- `eco/`: patches of a functional ECO; the timing ECO needs none.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The flow needs the tools installed on the build machine: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Sign-off is the installed command `signoff`, configured in `signoff/xeng.toml` for the base and `signoff/xeng_eco.toml` for the ECO revision; the project needs it and does not carry it. Both configurations name their database through `database` under `[vars]` (final for the base, eco for the ECO revision), so that `-D database=NAME` with `--only` checks another database of build/flow, as the ECO rounds' equivalence does.

## Test

```
make test
```

runs the model's tests, the structural checks of the handshake and list clears and of their fan-in (on the RTL and on three bad copies that they must reject), the four-state reset check, `signoff run signoff/xeng.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through global placement and scan stitching with the floorplan and scan-chain check, `signoff run --early` on the placed database and the scan shift simulation of the stitched chains.
CI runs the same command through `.ci/run`, which took 852 s on a clean clone of f56d441 with nothing else running (runs/ci_time.rst).

`make place` continues through detailed placement with timing reports, `make route` through the clock tree, routing and antenna repair, `make post_route` through the repair on the routed database, `make final_pass` through the last electrical and capture-clock repair after it (flow/final_pass.tcl) and `make gds` to the GDS.
Each flow stage runs on the thread count pinned in the Makefile (eight; six for the global-route stages; twelve for detailed routing, antenna repair, the post-route repair and the final pass; eight for the ECO rounds), so that a rebuild repeats the recorded database.
Routes after the first are bounded to 20 passes and 10 after antenna repair (`DRT_BOUNDS`, runs/closure_routed.rst).
`make eco` builds the 137.5 MHz revision from the base's final database in `ECO_ROUNDS` rounds (at most three), proves each round's netlist equivalent to the frozen one (`make eco-equiv`) and counts the changed instances against 3% (`make check-eco-count`).
`make views` builds the hand-off views of both revisions into build/views (doc/integration.rst, Views) and checks that the LEF, the Liberty models and the pin order agree.
`python3 scripts/compare_gds.py A.gds B.gds` tells whether two GDS files hold the same layout apart from their date fields (runs/own_checks.rst, GDS comparison).
`PATHS_DB=DB PATHS_OUT=FILE openroad -exit -no_init scripts/clock_paths.tcl`, with `PATHS_SPEF=SLOW.spef` or `PATHS_PARASITICS=global_routing`, writes every clock sink's arrival and clock path, and `python3 scripts/clock_compare.py A B` compares two such files (runs/tree_on_global_routes.rst); neither is a check.
`PROBE_ROUND=N PROBE_OUT=DIR openroad -exit -no_init -threads 4 scripts/eco_size_probe.tcl` repeats ECO round N up to its sizing on the round before's database and reports two step-gate and resolver paths on the extraction, on the sizing's own timing and with the extraction read again after it (runs/eco_estimate.rst); it is a report, not a check.
`make pictures` draws the placement with the channels and the clock trunk, the clock tree and the congestion map of the last global route into build/flow/pictures, and `make report-periods PERIODS_STAGE=NAME` reports setup at the slow corner at both 7.58 ns and the ECO's 7.27 ns, with hold at the fast corner, for a stage's database.
`make signoff` rebuilds everything from a clean checkout to both GDS files, runs `signoff run` whole on `signoff/xeng.toml` and then on `signoff/xeng_eco.toml` (both modes, `func` and `shift`, at the slow, typical and fast corners), and then the project's own checks on both final databases: the floorplan and scan-chain check, the four-state reset check, the scan shift simulation through all eight chains, the clock insertion and skew check (`make check-clock-tree`), the ECO's equivalence per round and its instance count. Each own check is also run on a bad input that it must reject (runs/own_checks.rst). Its exit status follows the two verdicts and the own checks.

The ECO level's limits file is generated from the locked limits with the 137.5 MHz clocks (scripts/eco_config.py; `make check-eco-config` keeps it current and shows the generator failing on limits without the axil_clk entry). The sign-off's `[frozen]` items cannot express the changes that an ECO round may make (moved cells, resized clock buffers), so scripts/eco_count.tcl holds the SRAM placement, the clock tree's topology, the ban on new flops and the 3% budget instead; it counts every CORE and BLOCK instance except fill and decap cells, which the fill step replaces after each routed change.

## Open items

On the layout of the RTL of 82b62ba both levels gave SIGNOFF PASS and every own check passed, and `signoff/pending` holds no row. What keeps the design from being signed off, and the findings that bear on it:

- No `make signoff` from a clean checkout has been run on this RTL. The databases of the present figures were built in the project's checkout from an empty build folder and match what make would build from bb0e639, since the stamps hash each stage's inputs, but that is not the clean-checkout run that the specification asks for.
- The clock tree meets its limits on this layout with 44 ps of insertion margin (core_clk 2.229 to 2.656 ns, skew 0.428 ns), and the tree's flow is the one that missed by 0.29 ns on the layout of c31a817 (2.306 to 2.989 ns, skew 0.682 ns). Nothing in the flow changed, so the pass comes from the new placement, and the long nets of the trunk tree's last level (600 to 1,100 um here) still move a branch by 0.1 to 0.2 ns from one route to the next (runs/tree_on_global_routes.rst). A tree with short nets in flow/cts.tcl is the fix that would make the margin hold, and it has not been tried.
- The ECO revision ends at setup +0.044 ns at 7.27 ns after rounds at +0.014, +0.044 and +0.044 ns (flow extraction), from -0.267 ns at 125 endpoints on the final base.
- Each ECO round and the post-route stage reroute the 3,079 to 3,092 nets on SRAM pins and ports (the workaround for DRT-1010); whether that moves timing on the nets that a round did not change has not been checked.
- The capture-clock delay of the final pass is timed on the extraction with the new buffers' nets unwired, and no check bounds the gap between that and the routed result (runs/final_pass.rst, for the layout of c31a817).
- The comment above the registers in rtl/xeng_regs.sv calls the STATUS.DROPPING copy cleared at clock edges; that flop samples ingest's `dropping` every cycle and has no clear. It stays until the next RTL change, since any edit of rtl/ rebuilds the layout.
- The channels are 150 um tall rather than the plan's 80 um (runs/channels.rst). The kit's extra DRC rules are left out of the sign-off's decks, as a release run leaves them out above 10,000 cells.
- Both sign-off modes hold `scan_en` constant, so its own transitions are not timed (doc/design_review.rst, T12).
- In the post-route, final-pass and ECO stages the antenna loop runs the detailed router twice more after the check has found nothing, about 10 minutes a pass at twelve threads (1,681 s of antenna steps in the final pass, most of it on those two passes); flow/routed.tcl is an input of the route stage, so it is left as it is.
- flow/electrical.tcl finds a net's driver and loads as `buffer_extracted_violators` in flow/routed.tcl does, flow/repeaters.tcl reads the slew report in the same way as that procedure, and flow/final_pass.tcl ends with the same legalize-and-route sequence as the second pass of flow/post_route.tcl (the duplicates check lists these pairs); flow/routed.tcl and flow/post_route.tcl are inputs of the route and post-route stages, so the shared lines are not moved into them. scripts/eco_size_probe.tcl opens with the same seven lines as flow/eco_round.tcl, which is an input of every ECO round, so they are not moved into a shared file either. In the bench, `wait_read_handshake` repeats the accept loop of `wait_write_handshake` for the read channel.
