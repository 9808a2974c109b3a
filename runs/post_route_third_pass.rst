Post-route repair of the third pass, its sign-off, and ECO round 1
==================================================================

The third full pass (runs/closure_third_pass.rst) ended with a clean routed database whose post-route repair had stalled.
This record covers the repair's next runs on that same database (build/flow/route.odb of the flow of fe21d6c, RTL of c31a817), the recorded sign-off of the repaired base, the first ECO round at 7.27 ns on it, and an earlier trial of that round on the unrepaired database.
Each stage ran as the Makefile's stage command does (``openroad -exit -no_init -threads 12 flow/post_route.tcl`` with ``DRT_END_ITER=20 DRT_ANTENNA_END_ITER=10``), straight on the saved database, since the build folder no longer held the synthesis netlist and the scan and stitch databases from which make would have rebuilt everything; later targets ran through make with the earlier databases held (``-o``).
Figures of the flow's own extraction are estimates against the sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - what it showed
   * - A: padding and leaf refusal
     - 2dc86fe
     - stopped after the skew-caused hold step: the refusal read the capture clock of setup checks, which takes the early derate (0.95), so no leaf was refused
   * - B: the same with the late arrival
     - 1055cd2
     - stopped at detailed-route pass 6 with 1,004 violations, all in x 1500 to 1700 um, y 700 to 800 um beside bank 4's southwest corner
   * - C: without repair_design
     - a48f43a (comments of 6ec48ba)
     - routed to 0 in 5 passes, antennas to 0; see below
   * - ECO trial: eco_round 1 on the routed database before repair
     - 2dc86fe, 3 threads, in a second checkout
     - routed to 0 in 8 passes; see below

The stalled corner
------------------

The corner beside bank 4 holds 276 a22oi and 66 nand4 cells of the gather's select logic with 113 buf_4 and 15 buf_16 cells (x 1500 to 1700 um, y 700 to 800 um, read from route.odb).
It was the worst 100 um square in the first pass of every reroute, and the only one left in the runs that stalled:

.. code-block:: text

   reroute          violations by pass (DRT-0199)              in the corner
   third pass       25,645 ... 45 after 14 passes, 45 at 16    all 45, one 50 um tile
   run B            27,986, 6,779, 6,015, 1,775, 1,318, 1,004  1,814 of 6,779; all 1,004
   ECO trial        16,944, 2,528, 2,028, 109, 25, 13, 13, 0   297 of 2,528
   run C            15,918, 2,327, 1,914, 115, 0

Two fixes went into run B and both stay:

* New and resized cells are legalized with two free sites on each side (flow/padding.tcl); the third pass had legalized strong buffers flush against the select cluster, where the router found no clean access to their pins.
* The leaf delays for skew-caused hold are refused where the leaf's registers would see the clock later than 2.65 ns at the slow corner (late arrival, as the clock check reads it). 23 leaves were delayed, 24 found no delay that kept hold, setup and that limit, and 3 were already later than it.

None of the 23 delayed leaves has its driver in the corner (their drivers lie between x 834 and 1918 um, outside y 700 to 800 um where x is 1500 to 1700 um), so they were not what kept run B from converging.
What run B did beyond the ECO trial was the placement-based repair_design: after every extracted slew miss had been buffered, it found 250 slew and 26 fanout misses on placement estimates and added 55 buffers and resized 186 cells.
The ECO trial made the same 168 extracted buffers and a hold repair of the same size (156 buffers) without it and routed clean, so run C drops repair_design from the post-route stage; slew and capacitance are mended on the extraction only, and the second pass checks the reroute on its own extraction.

Run C
-----

.. code-block:: text

   route before repair (flow extraction)   setup -0.673 ns (79 endpoints), 922 slew pins slow
   skew-caused hold                        50 leaves: 23 delayed (sg13g2_buf_2), 24 no room, 3 already late
   hold repair                             155 buffers
   extracted slew and capacitance          168 nets, 168 sg13g2_buf_16
   setup sizing                            40 resized, 18 pin swaps
   legalization                            385 new or resized cells, two free sites each side
   reroute                                 2,356 instances changed, 2,945 nets; 3,086 pin nets
   detailed route                          15,918 / 2,327 / 1,914 / 115 / 0, 1,068 s
   antennas                                21 nets, then 3, then 0; 2,144 s
   first-pass extraction                   hold +0.124 slow, +0.062 typical, +0.015 fast;
                                           slew 59 pins slow, 9 typical, 1 fast; capacitance 0

The second pass, in the same run, on the first pass's own extraction:

.. code-block:: text

   extracted violators          14 nets, 8 buffered (6 already driven by sg13g2_buf_16)
   hold repair                  nothing to do (hold met at every corner)
   reroute                      121 instances changed, 149 nets; 697 s, then antennas 1,431 s
   after repair (flow extraction, 7.58 ns):
   slow setup  WNS  -0.522 ns  TNS   -0.780 ns      9 failing endpoints
   slow hold   WNS   0.126 ns  failing: none
   slow slew 11 pins, capacitance 0 pins over the limit
   typ  setup  WNS   1.875 ns  TNS    0.000 ns      0 failing endpoints
   typ  hold   WNS   0.095 ns  failing: none
   typ  slew 9 pins, capacitance 0 pins over the limit
   fast setup  WNS   2.525 ns  TNS    0.000 ns      0 failing endpoints
   fast hold   WNS   0.040 ns  failing: none
   fast slew 1 pins, capacitance 0 pins over the limit
   at 7.27 ns:
   slow setup  WNS  -0.822 ns  TNS  -18.609 ns    155 failing endpoints

The nine setup misses at 7.58 ns:

.. code-block:: text

   g_lane[2].u_lane.word_b[3]$_DFF_P_/D                  -0.522
   u_slots.g_slot[7].u_step_gate.u_cell/GATE             -0.107
   u_slots.g_slot[3].u_step_gate.u_cell/GATE             -0.098
   u_slots.g_slot[9].u_step_gate.u_cell/GATE             -0.024
   u_resolver.g_queue[5].write_count[2]$_DFF_PN0_/D      -0.016
   u_slots.entry_free[6]$_DFF_PN1_/D                     -0.007
   u_resolver.g_queue[5].write_count[0]$_DFF_PN0_/D      -0.004
   u_resolver.g_queue[0].write_count[0]$_DFF_PN0_/D      -0.003
   u_slots.g_slot[11].u_step_gate.u_cell/GATE            -0.001

The worst is a lane's word register fed through the corner beside bank 4, as in the ECO trial; the step gates and queue counts are the long-path classes of the earlier passes (offer_valid to the slots' step clock gates, the slot generator's bank register to a resolver queue count).
The slew misses left are on nets that a strong buffer already drives (worst 1.98 ns at ``place42175/A``, a lane register's net into the same corner): buffering at the driver cannot mend a net whose routed wire alone is too slow, and the stage has no step that splits such a net along its route.

Base sign-off
-------------

``make build/flow/final.gds`` with post_route.odb held (``-o``), then ``signoff run signoff/xeng.toml --record -j 3 --out build/signoff/xeng``, the command of ``make signoff-base`` at another parallelism; runs/signoff.csv holds its figures.

.. code-block:: text

   SIGNOFF OPEN xeng (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   OPEN  electrical   11 of 19 items passed
   fail slew/func/slow_1p08V_125C: 11 pins over; worst place42175/A 1.982 ns (at most 1), place42256/A 1.321 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[0].u_bank.u_sram.u_macro/B_DOUT[28] 64.71 fF (at most 64)
   OPEN  slack        38 of 39 items passed
   fail setup/func/slow_1p08V_125C: -0.52169 ns (at least 0), u_gather.g_lane[2].take_entry[0]$_SDFF_PP1_/Q
        to g_lane[2].u_lane.word_b[3]$_DFF_P_/D; 9 of 20249 endpoints miss, by 0.7799 ns in all
   PASS  routing 6 of 6, drc 3 of 3, lvs 11 of 11, antenna, ir, equiv, mutants, coverage, bench, gatesim, ...

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before repair (runs/closure_third_pass.rst)
     - final, after repair
   * - setup, slow
     - -0.673 ns, 57 endpoints
     - -0.522 ns, 9 endpoints, TNS -0.780 ns
   * - hold, fast / typical / slow
     - -0.080 / -0.046 / -0.003 ns
     - +0.040 / +0.095 / +0.126 ns
   * - slew over 1 ns, slow / typical / fast
     - 922 / 16 / 1
     - 11 / 9 / 1
   * - capacitance
     - 8 pins
     - 1 pin (64.71 fF against 64 fF)
   * - routing, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - clock mean arrival, slow; skew (sign-off)
     - core 2.385 ns, axil 2.680 ns; 0.641 ns
     - core 2.389 ns, axil 2.680 ns; 0.654 ns
   * - power on the workload, typical (estimate)
     - 107.4 mW
     - 107.8 mW
   * - static IR drop
     - 0.108%
     - 0.102% (1.219 mV)
   * - utilisation, placed cells
     - 60.8%, 96,587
     - 61.1%, 96,993

The own checks on final.odb:

.. code-block:: text

   make check-scan SCAN_DB=build/flow/final.odb
   9786 scan flops, 24599 cells simulated, 1644 cycles, 96 s, database build/flow/final.odb
   SCAN SHIFT PASS
   scan_shift: passes on build/flow/final.odb, fails on scan_cut_chain scan_swap_scd

   make check-clock-tree CLOCK_DB=build/flow/final.odb CLOCK_SPEF=build/signoff/xeng/parasitics/slow_1p08V_125C.spef
   core_clk: 9729 sinks (17 SRAM clock pins), insertion 2.311 to 2.999 ns, skew 0.687 ns
   FAIL core_clk insertion 2.999 ns at u_gather.g_lane\[3\].g_entry\[8\].g_half\[1\].word_q\[0\]$_DFF_P_/CLK over 2.7 ns
   FAIL core_clk skew 0.687 ns over 0.6 ns
   FAIL axil_clk insertion 2.826 ns at u_axil.request_data\[30\]$_DFFE_PP_/CLK over 2.7 ns
   CLOCK TREE FAIL
   bad input (four delay cells before bank 7's B_CLK): FAIL core_clk insertion 4.806 ns at g_bank\[7\]...B_CLK

The 23 leaf delays moved the latest sink by 0.018 ns against the routed database (2.981 to 2.999 ns); the refusal kept them off the latest leaves, but the latest sink is set by its balance pad (below), not by the repair.

ECO round 1 on the final database
---------------------------------

``make build/flow/eco_round1.odb`` (eco_round.tcl at 8 threads) on the base's final.odb, at 7.27 ns:

.. code-block:: text

   before (flow extraction)    setup -0.822 ns, TNS -18.609 ns, 155 endpoints; hold met; slew 11 pins slow
   extracted violators         6 nets, none buffered (each already driven by sg13g2_buf_16)
   setup by sizing             66 upsized, 48 pin swaps (estimate -0.089 ns)
   setup by buffers            3 upsized, 9 pin swaps, no buffer
   hold                        1 buffer
   legalization                79 new or resized cells; 296 instances changed, 140 nets rerouted
   detailed route              2,370 / 339 / 168 / 0 (814 s); antennas 3 nets, then 0 (2,078 s)
   after (flow extraction):
   slow setup  WNS  -0.275 ns  TNS   -2.449 ns     29 failing endpoints
   slow hold   WNS   0.128 ns  failing: none
   slow slew 12 pins, capacitance 0 pins over the limit
   typ  hold   WNS   0.095 ns  failing: none
   fast hold   WNS   0.050 ns  failing: none

The worst endpoints left are the slots' step clock gates (``g_slot[7]`` -0.275 ns, ``g_slot[3]`` -0.246 ns), ``u_slots.entry_free`` and the resolver's queue counts, each a path that sizing alone has already worked on.
The instance count over round 1 (``make check-eco-count`` with the databases held):

.. code-block:: text

   instances in the frozen database              97002
   added 17, removed 0, resized 67, moved 53
   changed in all, each instance once               84       2910
   changed, percent of frozen                   0.087%     3.000%
   sequential instances added 0, macros changed 0, clock nets changed 0 of 3288
   ECO COUNT PASS; the four bad cases and a missing database fail

The ECO level's recorded sign-off of round 1 (``signoff run signoff/xeng_eco.toml --record -j 5 --out build/signoff/xeng_eco``, the command of ``make signoff-eco``):

.. code-block:: text

   SIGNOFF FAIL xeng_eco (not signed off): 28 passed; failed: slack, electrical;
   not applicable: rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.27468 ns, u_slots.offer_valid[1]$_DFF_PN0_/Q to
        u_slots.g_slot[7].u_step_gate.u_cell/GATE; 29 of 20249 endpoints miss, by 2.449 ns in all
   fail slew/func/slow_1p08V_125C: 12 pins over; worst place42256/A 1.322 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; B_DOUT[28] of bank 0, 64.72 fF (at most 64)
   PASS equiv, frozen, routing, drc, lvs, ir (0.106%), power (112.4 mW, estimate), mutants, gatesim, ...

The verdict is FAIL rather than OPEN because the xeng_eco rows of signoff/pending were written while the run was going; it read none.
The own checks on eco.odb: scan shift passes (9,786 flops) and its two bad inputs fail; the clock check gives core_clk 2.311 to 3.000 ns, skew 0.689 ns, axil_clk 2.797 to 2.827 ns, and fails, as does its bad input.
``make views`` built both revisions' views; check_views passed on each (326 signal pins, 2 supply pins, 3 Liberty models, 326 pin-order rows), the two pin orders are equal, and the check failed on its two bad inputs.

ECO round 2
-----------

Round 2 ran on round 1's database at 8 threads (the command of the Makefile's ECO stage with ``ECO_ROUND=2``), to see what a second round of the same moves gives:

.. code-block:: text

   extracted violators     6 nets, 1 buffered
   setup by sizing         1 upsized, 22 pin swaps; no buffer
   49 instances changed, 82 nets rerouted; detailed route 1,159 / 141 / 45 / 0 (898 s)
   slow setup  WNS  -0.236 ns  TNS   -2.182 ns     27 failing endpoints
   slow hold   WNS   0.128 ns;  fast hold 0.038 ns
   slow slew 10 pins, capacitance 0 pins over the limit

Sizing and pin swaps are spent after one round: the second gained 0.039 ns.
The paths left (offer_valid to the slots' step clock gates, entry_free, the resolver's queue counts) need buffering or moved cells, which the round's buffer step did not find on placement estimates.
Round 2 is not part of the ECO revision (``ECO_ROUNDS`` stays 1) and was not signed off; a third round with a move of its own for these paths is the next step.

ECO trial on the routed database
--------------------------------

The ECO stage had not run before.
Round 1 ran on the routed database before repair (written as final.odb beside the sign-off run of runs/closure_third_pass.rst), at 7.27 ns, on three threads in a second checkout of 2dc86fe, to try the scripts and to see what an ECO round recovers; it is not the ECO revision, which starts from the repaired base.

.. code-block:: text

   at 7.27 ns, flow extraction       before round 1                  after round 1
   setup, slow                       -0.974 ns, TNS -62.0 ns, 341    -0.717 ns, TNS -9.3 ns, 65
   hold, fast / typical / slow       -0.080 / -0.046 / -0.003 ns     +0.011 / +0.095 / +0.132 ns
   slew pins, slow / typical / fast  922 / 16 / 1                    60 / 13 / 10
   capacitance pins, slow            8                               0

   168 nets buffered (sg13g2_buf_16), 102 cells upsized and 55 pin swaps for setup,
   156 hold buffers; reroute 0 violations in 8 passes (3,827 s on 3 threads),
   antennas 26 nets, then 3, then 0 (6,366 s)

   scripts/eco_count.tcl against the same database:
   added 376, removed 0, resized 97, moved 76; changed 473 of 96,596 (0.490%, limit 3%)
   sequential added 0, macros changed 0, clock nets changed 0

The sizing step's own estimate ended at +0.031 ns, but the extraction after the reroute gave -0.717 ns: the 102 upsized cells were judged on the extracted wires of the old cells, and the paths that stayed are those through the corner beside bank 4 into lane 3's ``word_a`` registers (-0.717 ns at ``word_a[17]``, then ``word_a[9]``, ``[16]``, ``[31]``), the slots' step gates (-0.372 ns, a gating check) and the resolver's ``bank_read_address[49]``.
A round therefore recovers a part of what its estimate promises, and the next round has to start from the extraction of the last; the ECO's three rounds are needed.
The round used a sixth of the 3% budget.

The latest clock sink
---------------------

The clock check's latest sink on the routed database, ``u_gather.g_lane[3].g_entry[8].g_half[1].word_q[0]``, read as the capture clock of its hold check on route.odb with the flow's slow extraction (late derate, as the clock check reads it):

.. code-block:: text

   pin                                                 incr    arrival
   core_clk (in) to core_clk_trunk_buf_4/X             0.719    0.719   four sg13g2_buf_16 of the trunk
   clkbuf_0 .. clkbuf_3_7_0_core_clk_tap/X             0.851    1.570   tap tree, one sg13g2_buf_4 pad
   clkbuf_4_14__f_core_clk_tap/X (fanout 7, 0.381 pF)  0.192    1.762
   wire to clock_pad_218/A (slew 0.346 ns)             0.170    1.932
   clock_pad_218/X (sg13g2_buf_4, 0.006 pF)            0.278    2.210
   u_gate.u_cell/GCLK (sg13g2_slgcp_1)                 0.217    2.427
   clkbuf_0_..half_clk/X (fanout 8, 0.353 pF)          0.212    2.640
   wire to clkbuf_3_4__f_..half_clk/A                  0.125    2.765
   clkbuf_3_4__f_..half_clk/X                          0.213    2.978
   word_q[0]/CLK                                               2.981

0.55 ns of the 2.98 ns lies after the gate, in a two-level gated subtree of sg13g2_buf_16 cells whose first level drives 0.353 pF across the pairing buffer; another 0.45 ns is the balance pad in front of the gate and the long wire that feeds it, whose slew of 0.346 ns slows the pad.
The balance step (flow/clock_balance.tcl) put that pad in front of the branch because the placement estimate had the gated subtree early; once routed, the subtree is the latest of all, so the pad costs 0.28 ns that the branch does not need.
The tree's estimate of gated subtrees is therefore the cause to fix in the base's tree build.
Within the ECO, which freezes the tree's topology, only the pad's and the subtree buffers' sizes can change; that is not tried here.
