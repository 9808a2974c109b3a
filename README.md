# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, with nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.
Its planned size of about 33,000 standard cells was corrected by trial synthesis to 65,225 cells at 12 baselines in flight, since the pairing buffer, the 32 multipliers and the bank queues take most of them whatever N is (doc/specification.rst, Sizes; runs/synthesis_n12.rst).

![placement with the channels and the clock trunk](runs/floorplan_closure.png)

The placement of the closure runs (runs/closure.rst): SRAMs, cell density, the channel fences and the clock trunk.

Two revisions share the pins and the outline: the base at 132 MHz and a timing ECO of it at 137.5 MHz (flow/eco_round.tcl, signoff/xeng_eco.toml).
Release 1.0 is commit 3a82cc7, and neither revision in it is signed off (Release 1.0 below). The base's sign-off is open on setup at 5 endpoints (-0.105 ns, the slots' step clock gates and two queue counts) and on 2 slew pins 15 ps over 1 ns and one SRAM output 0.77 fF over its capacitance limit; the ECO revision (one round) is open on setup at 27 endpoints (-0.260 ns), on 2 slew pins and the same SRAM output; the core clock tree misses its insertion and skew limits in both.

## Targets and results

The figures of both revisions come from the release run (runs/release_1_0.rst): `make signoff` from a clean checkout of commit 3a82cc7, which rebuilt both final databases from the RTL (RTL of c31a817) and signed off both levels with `--record`, and the `signoff run --release` of each level. Its databases are byte-identical to those of post-route run E and ECO round 1 (runs/post_route_fourth_pass.rst), whose records give the paths and the reasons behind the figures. Figures marked estimate rest on the flow's own extraction or on a typical-corner model.

| target | specification | base, 132 MHz | ECO, 137.5 MHz | run |
|---|---|---|---|---|
| core clock | 7.58 ns, 7.27 ns after the ECO | setup WNS -0.105 ns, 5 of 20,249 endpoints, TNS -0.209 ns; hold met at every corner (+0.034 ns fast) | after round 1: setup WNS -0.260 ns, 27 of 20,249 endpoints, TNS -1.701 ns; hold met (+0.030 ns fast) | runs/post_route_fourth_pass.rst |
| fill time, balanced list | at most 2,360 cycles | 2,269 cycles, bench `workload` at N = 12 (RTL) | same RTL | doc/testbench.rst |
| standard cells | 65,225, corrected from about 33,000 by trial synthesis (size check 66,000) | 65,225 logic cells; 96,978 placed with buffers, ties, tree and diodes | 107 instances changed | runs/synthesis_n12.rst, sign-off |
| die outline | locked goal 3,905,000 to 3,906,000 um2, 1.4:1 | 2332.32 x 1674.54 um, 3,905,563 um2; utilization 61.1% after routing | frozen | flow/floorplan.tcl |
| clock insertion delay | at most 2.7 ns, slow corner, every sink | core_clk 2.307 to 2.989 ns, axil_clk 2.532 to 2.562 ns (own check, sign-off SPEF) | core_clk 2.307 to 2.990 ns, axil_clk 2.533 to 2.562 ns (own check) | runs/post_route_fourth_pass.rst |
| clock skew | at most 0.6 ns | 0.682 ns core_clk, 0.030 ns axil_clk (own check); 0.649 ns (sign-off) | 0.682 ns core_clk (own check); 0.650 ns (sign-off) | runs/post_route_fourth_pass.rst |
| slew, capacitance | 1 ns, Liberty limits | 2 pins at 1.015 ns at the slow corner, 1 SRAM output over capacitance (64.77 fF against 64 fF) | 2 pins at 1.022 ns at the slow corner, the same SRAM output over capacitance (64.72 fF) | runs/post_route_fourth_pass.rst |
| routing, DRC, LVS | clean | 0 routing violations, 0 DRC markers, LVS clean, 0 antennas; every port buffered | 0 routing violations, 0 DRC markers, LVS clean; frozen items and equivalence pass | runs/post_route_fourth_pass.rst |
| scan shift | all eight chains | pass (9,786 scan flops) | pass (9,786 scan flops) | runs/post_route_fourth_pass.rst |
| line and branch coverage | 90% | 100% of lines, 99.3% of branches | same RTL | sign-off coverage check |
| mutants | 26 of 30 | 26 of 30 (18 of 20 in control logic) | same RTL | sign-off mutants check, doc/testbench.rst |
| power on the workload | | 107.8 mW (typical corner, estimate) | 111.8 mW (typical corner, estimate) | sign-off power check |
| static IR drop | 3% per rail | 0.101% (1.217 mV) | 0.106% (1.269 mV) | sign-off ir check |
| ECO changes | at most 3% of instances, no flop added, each round equivalent | | one round: 107 of 96,987 instances (0.110%; 56 clock buffers resized), no flop added, equivalent (make eco-equiv and sign-off equiv) | runs/post_route_fourth_pass.rst |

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
The commits after 3a82cc7 change records, documents and the reasons in signoff/pending, make `make signoff` test each verdict line for SIGNOFF PASS (the sign-off's exit code is 0 for OPEN too), give signoff/xeng.toml a `database` var that defaults to final, and add the trial `make electrical-pass` and scripts/compare_gds.py; none of them is an input of a stage that builds either database.

## RTL freeze

The RTL is frozen at commit c31a817; `rtl/` has not changed since.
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
Sign-off is the installed command `signoff`, configured in `signoff/xeng.toml` for the base and `signoff/xeng_eco.toml` for the ECO revision; the project needs it and does not carry it. Both configurations name their database through `database` under `[vars]` (final for the base, eco for the ECO revision), so that `-D database=NAME` with `--only` checks another database of build/flow, as the ECO rounds' equivalence and the electrical trial do.

## Test

```
make test
```

runs the model's tests, the structural check of the handshake and list clears (on the RTL and on a bad copy that it must reject), the four-state reset check, `signoff run signoff/xeng.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through global placement and scan stitching with the floorplan and scan-chain check, `signoff run --early` on the placed database and the scan shift simulation of the stitched chains.
CI runs the same command through `.ci/run`.

`make place` continues through detailed placement with timing reports, `make route` through the clock tree, routing and antenna repair, `make post_route` through the repair on the routed database and `make gds` to the GDS.
Each flow stage runs on the thread count pinned in the Makefile (eight; six for the global-route stages; twelve for detailed routing, antenna repair and the post-route repair; eight for the ECO rounds), so that a rebuild repeats the recorded database.
Routes after the first are bounded to 20 passes and 10 after antenna repair (`DRT_BOUNDS`, runs/closure_routed.rst).
`make eco` builds the 137.5 MHz revision from the base's final database in `ECO_ROUNDS` rounds (at most three), proves each round's netlist equivalent to the frozen one (`make eco-equiv`) and counts the changed instances against 3% (`make check-eco-count`).
`make views` builds the hand-off views of both revisions into build/views (doc/integration.rst, Views) and checks that the LEF, the Liberty models and the pin order agree.
`python3 scripts/compare_gds.py A.gds B.gds` tells whether two GDS files hold the same layout apart from their date fields (runs/own_checks.rst, GDS comparison).
`make pictures` draws the placement with the channels and the clock trunk, the clock tree and the congestion map of the last global route into build/flow/pictures, and `make report-periods PERIODS_STAGE=NAME` reports setup at the slow corner at both 7.58 ns and the ECO's 7.27 ns, with hold at the fast corner, for a stage's database.
`make signoff` rebuilds everything from a clean checkout to both GDS files, runs `signoff run` whole on `signoff/xeng.toml` and then on `signoff/xeng_eco.toml` (both modes, `func` and `shift`, at the slow, typical and fast corners), and then the project's own checks on both final databases: the floorplan and scan-chain check, the four-state reset check, the scan shift simulation through all eight chains, the clock insertion and skew check (`make check-clock-tree`), the ECO's equivalence per round and its instance count. Each own check is also run on a bad input that it must reject (runs/own_checks.rst). Its exit status follows the two verdicts and the own checks.

The ECO level's limits file is generated from the locked limits with the 137.5 MHz clocks (scripts/eco_config.py; `make check-eco-config` keeps it current and shows the generator failing on limits without the axil_clk entry). The sign-off's `[frozen]` items cannot express the changes that an ECO round may make (moved cells, resized clock buffers), so scripts/eco_count.tcl holds the SRAM placement, the clock tree's topology, the ban on new flops and the 3% budget instead; it counts every CORE and BLOCK instance except fill and decap cells, which the fill step replaces after each routed change.

## Open items

Neither revision is signed off. Every miss of the last sign-off runs stands in `signoff/pending` with its figure and cause, and the main ones are these.

- Base setup misses 7.58 ns by 0.105 ns at 5 endpoints: the slots' step clock gates of `g_slot[7]` and `g_slot[3]`, then two resolver queue counts and one `entry_free` register by 6 to 15 ps. The gate paths launch at slot-generator registers behind the gated offer clock and a balance pad and are captured at the gate's own clock pin, early in the tree; sizing on both post-route passes' extractions is spent on them. Hold is met at every corner in both revisions.
- The ECO revision misses 7.27 ns after one round (-0.260 ns at 27 endpoints, TNS -1.701 ns, the same step gate class first). A second round of the same moves made it worse (-0.380 ns) and is not part of the revision; the step gate class needs a move that the rounds do not have.
- 2 pins break the 1 ns slew limit by 15 ps at the slow corner, and one SRAM output is 0.77 fF over its 64 fF limit. The flow reads the same figures, but its repair picks nets from `report_check_types -violators`, which leaves the SRAM pin out, and the slew net broke the limit only after the last reroute. A trial pass on the final database that reads the full listing with a 2% margin (`make electrical-pass`, flow/electrical_pass.tcl) put 16 buffers in and left 0 slew and 0 capacitance pins in the flow's extraction, with setup and hold unchanged; sign-off's electrical check passes every slew, capacitance and fanout item on it (`--only electrical,slack`, setup -0.105 ns at the same 5 endpoints). It is not part of either revision (runs/post_route_fourth_pass.rst, Electrical pass).
- Clock insertion misses by 0.29 ns and skew by 0.08 ns on core_clk; axil_clk now meets both. The latest sinks are gated pairing registers behind a balance pad that the tree's placement estimate put in front of a branch it had as early (runs/post_route_third_pass.rst, The latest clock sink). Taking such pads out after routing let the router take a merged clock net round the dense corner beside bank 4 (runs/post_route_fourth_pass.rst, run D); the fix belongs in the base's tree build.
- The routed base's corner beside bank 4 (x 1500 to 1700 um, y 700 to 800 um) is the densest place of the block and the cause of the stalled reroutes and of that detour; placement there is the base's next fix.
- `make signoff` from a clean checkout of 3a82cc7 ran to its end and failed, on the own clock check of both revisions; both sign-off verdicts are OPEN and both `--release` verdicts FAIL (runs/release_1_0.rst).
- An axil clear that lands just after the core takes a list write turns the write into a read in `xeng_regs`, while the interface note says that an access the core had taken completes (doc/testbench.rst, What is not checked).
- The channels are 150 um tall rather than the plan's 80 um (runs/channels.rst). The kit's extra DRC rules are left out of the sign-off's decks, as a release run leaves them out above 10,000 cells.
- Both sign-off modes hold `scan_en` constant, so its own transitions are not timed (doc/design_review.rst, T12).
- In the post-route and ECO stages the antenna loop runs the detailed router twice more after the check has found nothing, about 10 minutes a pass at twelve threads and 30 at three (the electrical trial); flow/routed.tcl is an input of the route stage, so it is left as it is.
- flow/repeaters.tcl reads the slew report in the same way as `buffer_extracted_violators` in flow/routed.tcl, and the trial flow/electrical_pass.tcl finds a net's driver and loads as that procedure does (the duplicates check lists both pairs); they are not shared for the same reason. The trial's opening lines are the same stage preamble as flow/post_route.tcl's.
- `make electrical-pass`, the trial that closes slew and capacitance in the flow's extraction, came after the release commit and is in neither revision.
