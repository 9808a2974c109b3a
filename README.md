# XENG

XENG is the sparse-baseline cross-correlator of one sub-band of the array's correlator ASIC, built in IHP SG13G2.
Each fill brings 64 complex samples from each of 32 stations on a 128-bit AXI4-Stream, and the block correlates a programmed list of up to 256 station pairs, giving one 24-bit complex visibility per baseline and fill on a 64-bit AXI4-Stream.
It is one flat level, `xeng`, with nine kit SRAMs: eight two-port 256x32 channel-buffer banks and one single-port 256x16 baseline list.
Its planned size of about 33,000 standard cells was corrected by trial synthesis to 65,225 cells at 12 baselines in flight, since the pairing buffer, the 32 multipliers and the bank queues take most of them whatever N is (doc/specification.rst, Sizes; runs/synthesis_n12.rst).

![placement with the channels and the clock trunk](runs/floorplan_closure.png)

The placement of the closure runs (runs/closure.rst): SRAMs, cell density, the channel fences and the clock trunk.

Two revisions share the pins and the outline: the base at 132 MHz and a timing ECO of it at 137.5 MHz (flow/eco_round.tcl, signoff/xeng_eco.toml).

The design is not signed off. Signed off means one `make signoff` from a clean checkout that gives SIGNOFF PASS at both levels with the project's own checks passing, and no such run has passed: the own clock check has failed on every database built so far, and the present RTL has no routed database yet.
The RTL changed at 82b62ba for two faults in how a reset assertion reaches the AXI4-Lite front end and the list (runs/reset_crossing.rst), so every layout figure below comes from the RTL of c31a817 and no longer describes rtl/.
On that RTL, each level's last sign-off verdict was SIGNOFF PASS: the base (29 passed) on the database of the final pass, built by `make` in the project's checkout, and the ECO revision (30 passed) on databases built in a separate build folder from copies of the base's and then copied into the project's build.

## Targets and results

The layout figures are of the RTL of c31a817, not of the present RTL. The base's figures come from its recorded sign-off run on the database of the final pass (flow of e045a5c, runs/final_pass.rst), the ECO revision's from its recorded sign-off run after three ECO rounds of the present flow/eco_round.tcl on that base (runs/eco_estimate.rst). `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 7a9c6ea gave the same figures for the base and for the ECO revision of that time (runs/signoff_clean_7a9c6ea.rst). Both databases were built by the Makefile's stages from the same inputs as the release run's up to the post-route stage (runs/release_1_0.rst), with the final pass and the ECO rounds run on top. Figures marked estimate rest on the flow's own extraction or on a typical-corner model.

| target | specification | base, 132 MHz | ECO, 137.5 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS from one `make signoff` on a clean checkout | not signed off; RTL of c31a817: SIGNOFF PASS, 29 passed (checkout's own build) | not signed off; RTL of c31a817: SIGNOFF PASS, 30 passed (databases copied in) | runs/final_pass.rst, runs/eco_estimate.rst |
| core clock | 7.58 ns, 7.27 ns after the ECO | setup WNS +0.035 ns (0 of 20,249 endpoints fail); hold met at every corner and in both modes (+0.035 ns fast) | after 3 rounds: setup WNS +0.031 ns, no endpoint fails; hold met (+0.050 ns fast) | runs/final_pass.rst, runs/eco_estimate.rst |
| fill time, balanced list | at most 2,360 cycles | 2,207 cycles, bench `workload` at N = 12 (RTL of 82b62ba; 2,269 on the RTL of c31a817) | same RTL | runs/reset_crossing.rst |
| standard cells | 65,225, corrected from about 33,000 by trial synthesis (size check 66,000) | 65,225 logic cells; 97,017 signal nets routed | 120 instances changed in three rounds | runs/synthesis_n12.rst, sign-off |
| die outline | locked goal 3,905,000 to 3,906,000 um2, 1.4:1 | 2332.32 x 1674.54 um, 3,905,563 um2 | frozen | flow/floorplan.tcl |
| clock insertion delay | at most 2.7 ns, slow corner, every sink | core_clk 2.306 to 2.989 ns, axil_clk 2.533 to 2.562 ns (own check, sign-off SPEF) | core_clk 2.305 to 2.989 ns, axil_clk 2.533 to 2.562 ns (own check) | own check, runs/final_pass.rst |
| clock skew | at most 0.6 ns | 0.682 ns core_clk, 0.030 ns axil_clk (own check) | 0.684 ns core_clk, 0.030 ns axil_clk (own check) | own check |
| slew, capacitance | 1 ns, Liberty limits | 0 pins over; worst slew 0.978 ns, worst capacitance 62.87 fF of 64 fF (SRAM output) | 0 pins over; worst slew 0.978 ns, worst capacitance 62.38 fF (sign-off after the present rounds) | runs/final_pass.rst |
| clock-pin slew | at most 150 ps, typical corner | 56.7 ps | 59.2 ps | sign-off clocks check |
| routing, DRC, LVS | clean | 0 routing violations, 0 DRC markers, LVS clean, 0 antennas | the same; frozen items and equivalence pass | runs/final_pass.rst |
| scan shift | all eight chains | pass (9,786 scan flops) | pass (9,786 scan flops) | own check |
| line and branch coverage | 90% | 100% of lines, 99.3% of branches (82b62ba) | same RTL | sign-off coverage check |
| mutants | 26 of 30 | 27 of 30 (18 of 20 in control logic) (RTL of 82b62ba, bench of the commit after it) | same RTL | sign-off mutants check, runs/reset_crossing.rst |
| power on the workload | | 107.8 mW (typical corner, estimate) | 112.0 mW (typical corner, estimate; 111.98 after the present rounds) | sign-off power check |
| static IR drop | 3% per rail | 0.102% (1.22 mV) | 0.106% (1.27 mV) | sign-off ir check |
| ECO changes | at most 3% of instances, no flop added, each round equivalent | | three rounds: 132 of 97,014 instances (0.136%; 11 added, 121 resized, 83 moved), no flop added, each round equivalent (make eco-equiv) | own checks |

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
CI runs the same command through `.ci/run`.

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

Neither revision is signed off. The present RTL has no layout yet, and on the RTL of c31a817 the own clock check failed on both revisions; `signoff/pending` holds that one item with its figure and cause. The list below gives the open items and the findings that bear on them.

- The ECO revision's three rounds, with each sizing pass timed on the extraction and no pin swaps, end at setup +0.031 ns in the sign-off (+0.031 ns in the flow's extraction; rounds 1 and 2 at -0.069 and -0.009 ns). The rounds of e045a5c had counted the resizer's placement estimates of the nets they touched as gain and ended at -0.071 ns (runs/eco_estimate.rst). Its whole sign-off run after the row of that miss was removed from signoff/pending ends SIGNOFF PASS, 30 passed.
- `make signoff` from a clean checkout of 7a9c6ea (the stage databases copied in, none rebuilt), before the present ECO rounds, ends with exit status 2: the base is SIGNOFF PASS (28 passed; lock, not applicable in the clone's location, passed on its own), the ECO revision of that time is OPEN on slack, and every own check passes but the clock check, on both revisions (runs/signoff_clean_7a9c6ea.rst).
- Clock insertion misses by 0.29 ns and skew by 0.08 ns on core_clk; axil_clk now meets both. The tree is balanced on the placement estimate, which differs from the extraction by -0.28 to +0.32 ns sink by sink (correlation 0.33), so the balance pads stand in front of branches that the routes make late (runs/tree_on_global_routes.rst). Balancing again on the global routes' parasitics (correlation 0.85) gave one routed trial 2.227 to 2.738 ns with 0.511 ns of skew, and 2.228 to 2.857 ns with 0.629 ns after its post-route repair, but the balance does not converge while the long nets of the trunk tree's last level (one `sg13g2_buf_16`, six to eight loads over 600 to 1,500 um) route differently each time; no trial is taken into the flow. The next fix is a tree structure with short nets, in flow/cts.tcl. Taking pads out after routing let the router take a merged clock net round the dense corner beside bank 4 (runs/post_route_fourth_pass.rst, run D).
- The routed base's corner beside bank 4 (x 1500 to 1700 um, y 700 to 800 um) is the densest place of the block and the cause of the stalled reroutes and of that detour; placement there is the base's next fix.
- `make signoff` from a clean checkout of 3a82cc7 ran to its end and failed, on the own clock check of both revisions; both sign-off verdicts are OPEN and both `--release` verdicts FAIL (runs/release_1_0.rst).
- The channels are 150 um tall rather than the plan's 80 um (runs/channels.rst). The kit's extra DRC rules are left out of the sign-off's decks, as a release run leaves them out above 10,000 cells.
- Both sign-off modes hold `scan_en` constant, so its own transitions are not timed (doc/design_review.rst, T12).
- `make test` took about 30 minutes on the machine of the earlier runs (`.ci/run` on clean clones: 1,788 s at b5e7efb, 1,753 s at 4ef224e), against the aim of about 20, with global placement at 24 to 26 minutes and the repair inside its first timing-driven iteration at about 15 (15,882 buffers in 2,594 nets). On the present machine `.ci/run` on b59cf76 took 1,624 s at the lowest priority beside a twelve-thread detailed route, with global placement at 19.4 minutes (13.1 minutes in the project's checkout); a quiet run has not been made, so the item stays open (runs/ci_time.rst). The checks after global placement run side by side, 2 minutes instead of 5.4.
- In the post-route, final-pass and ECO stages the antenna loop runs the detailed router twice more after the check has found nothing, about 10 minutes a pass at twelve threads (1,681 s of antenna steps in the final pass, most of it on those two passes); flow/routed.tcl is an input of the route stage, so it is left as it is.
- flow/electrical.tcl finds a net's driver and loads as `buffer_extracted_violators` in flow/routed.tcl does, flow/repeaters.tcl reads the slew report in the same way as that procedure, and flow/final_pass.tcl ends with the same legalize-and-route sequence as the second pass of flow/post_route.tcl (the duplicates check lists these pairs); flow/routed.tcl and flow/post_route.tcl are inputs of the route and post-route stages, so the shared lines are not moved into them. scripts/eco_size_probe.tcl opens with the same seven lines as flow/eco_round.tcl, which is an input of every ECO round, so they are not moved into a shared file either. In the bench, `wait_read_handshake` repeats the accept loop of `wait_write_handshake` for the read channel.
- The capture-clock delay of the final pass is timed on the extraction with the new buffers' nets unwired. Routed and read with sign-off's SPEF, the delays came out longer: setup at the step gates of `g_slot[7]`, `[3]` and `[11]` 28 to 45 ps better than the stage predicted, and hold into their registers at the fast corner 4 to 22 ps worse (+0.068 ns at the least, against the stage's margin of 50 ps); no check bounds that gap (runs/final_pass.rst).
