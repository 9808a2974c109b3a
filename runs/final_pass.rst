Final pass: the full electrical listing and capture-clock delay after the last reroute
=====================================================================================

Release 1.0 (runs/release_1_0.rst) left the base open on setup (-0.105 ns at 5 endpoints) and on electrical (2 slew pins, 1 SRAM output over capacitance), from the databases of post-route run E (runs/post_route_fourth_pass.rst).
This record covers the stage that now follows the post-route repair, ``final_pass`` (flow/final_pass.tcl, commit e045a5c), on run E's post-route database, the GDS, the base's sign-off, and ECO round 1 of the 137.5 MHz revision on the new final database.
The stages up to post_route are those of the release run (same inputs, byte-identical databases); only the final pass and what follows it were run.
Figures of the flow's own extraction are estimates against the sign-off's.

What was read before the stage
------------------------------

Setup, on run E's final database with sign-off's SPEF of the slow, typical and fast corners (scratch script, not kept): the two worst endpoints are the GATE pins of the step clock gates of ``g_slot[7]`` and ``g_slot[3]``.
Their paths launch at ``u_slots.g_generator[1].double_q`` behind the gated offer clock, 2.486 ns into the tree, and end at the gates' own clock pins, 1.608 ns into it (capture leaf ``clkbuf_leaf_67_core_clk_tap``).
The same session read what a later clock at those gates would cost:

.. code-block:: text

   gate         GATE setup   GATE hold (fast)   setup out of its 28 registers   setup into them   hold into them (fast)
   g_slot[7]    -0.105       +0.702             +2.716                          +0.690            +0.172
   g_slot[3]    -0.075       +0.870             +2.760                          +0.707            +0.119
   g_slot[11]   +0.001       +0.726             +2.708                          +0.721            +0.131

The gates' GATE setup in this session equals sign-off's (-0.10452 ns), so the session reads the same timing.
Every side of these gates has room except the capture clock itself, so the capture clock is delayed at the gate's clock pin instead of sizing the data path further, which the post-route passes had spent.

The clock sinks on the same database (own check's method, sign-off's slow SPEF): 522 core_clk sinks arrive after 2.7 ns; the latest are gated gather branches (``u_gather.g_lane[3].g_entry[8].g_half[1].half_clk``, 2.84 to 2.99 ns) and regs-tree leaves 156 to 159 and 182 to 187 (2.82 to 2.88 ns), all already sg13g2_buf_16. Delaying the step gates, whose registers arrive at 2.34 to 2.40 ns, does not touch the latest sinks.

The stage
---------

``make -o build/flow/post_route.odb build/flow/final_pass.odb`` (twelve threads, ``DRT_END_ITER=20 DRT_ANTENNA_END_ITER=10``), from 04:55 to 05:45 UTC:

- It extracts the post-route database in a session of its own and reads the worst 1,000 pins of each corner and kind from ``report_check_types`` without ``-violators`` (flow/electrical.tcl). 64 pins on 16 nets were within 2% of a limit or over it; 4 pin checks were over a limit: the two slew pins, ``g_bank[0]`` B_DOUT[28] (-0.77 fF) and ``g_bank[5]`` B_DOUT[29] (-0.24 fF), which ``-violators`` had left out as well. Each net got an sg13g2_buf_16 at its driver.
- Capture skew (flow/capture_skew.tcl): 9 cells ended paths with less than 30 ps of setup slack. Each got sg13g2_buf_1 cells between its clock pin and its clock net, one at a time, kept while setup gained at least 5 ps, the paths out of the cell (of its registers, for a gate) kept 30 ps, hold into it and its registers kept 50 ps at every corner, no sink came after 2.65 ns and the buffer's slew stayed within 150 ps:

.. code-block:: text

   cell                                         buffers   setup (ns)        hold into it (ns)   out of it (ns)
   u_slots.g_slot[7].u_step_gate                2         -0.105 -> +0.072  0.172 -> 0.100      2.716 -> 2.531
   u_slots.g_slot[3].u_step_gate                1 (a second one was taken out: hold 0.048)
                                                          -0.077 -> +0.018  0.121 -> 0.087      2.763 -> 2.667
   u_resolver.g_queue[5].write_count[2]         1         -0.015 -> +0.069  0.206 -> 0.167      4.446 -> 4.353
   u_slots.entry_free[6]                        1         -0.008 -> +0.073  0.212 -> 0.177      3.524 -> 3.436
   u_resolver.g_queue[5].write_count[0]         1         -0.007 -> +0.077  0.271 -> 0.231      3.920 -> 3.827
   u_slots.g_slot[11].u_step_gate               1         -0.003 -> +0.092  0.154 -> 0.131      2.714 -> 2.618
   u_slots.g_slot[9].u_step_gate                1         +0.004 -> +0.096  0.117 -> 0.073      2.075 -> 1.970
   u_slots.entry_free[4]                        1         +0.007 -> +0.090  0.204 -> 0.167      3.721 -> 3.631
   u_resolver.g_queue[4].write_count[0]         1         +0.015 -> +0.098  0.168 -> 0.130      3.821 -> 3.728
   (timed on the extraction, new nets without wire; the latest sink below any of them 2.621 ns)

- 26 new cells legalized with two free sites on each side, 164 instances changed, 205 nets unrouted.
- Detailed route 628 s, 0 violations after 4 passes (2,032, 281, 151, 0). Antenna: 1 violation found and repaired, 0 after; the loop then ran the router twice more with nothing to do (1,681 s in all). Extraction 155 s.

Flow extraction after the stage (build/flow/reports/final_pass):

.. code-block:: text

                         before (run E)           after
   slow setup            -0.105, TNS -0.209, 5    +0.035, 0 failing
   hold slow, typ, fast  +0.129, +0.095, +0.034   +0.129, +0.095, +0.035
   slew, capacitance     4 pin checks over        0 over; 0 pins within 0% in the full listing;
                                                  worst capacitance g_bank[4] B_DOUT[1] 62.87 fF
   at 7.27 ns, slow      -0.405, -16.515, 149     -0.266, -15.494, 148 (scan_en paths included)

The buffers' delay, routed, against the stage's estimate without wire: the same scratch session on the final database with the base sign-off's SPEF (second run) read

.. code-block:: text

   gate         GATE setup (ns)         hold into its registers, fast (ns)   setup out of them (ns)
                stage    routed         stage    routed                      stage    routed
   g_slot[7]    +0.072   +0.117         0.100    0.096                       2.531    2.490
   g_slot[3]    +0.018   +0.046         0.087    0.068                       2.667    2.630
   g_slot[11]   +0.092   +0.125         0.131    0.109                       2.618    2.582

so the wired buffers delay their clock by 28 to 45 ps more than the stage estimated at the slow corner and by 4 to 22 ps more at the fast corner; the 50 ps hold margin covered it.

Worst setup endpoints after the stage, slow corner: the queue counts ``g_queue[0]``, ``[6]`` write_count (+0.035 ns), then the ``g_slot[3]`` step gate (+0.046 ns).

A second run of the same stage command from the same post-route database into a folder of its own (``FLOW_DIR=/var/cache/xeng-repro``, 09:11 to 09:51 UTC, commit 9e1b4c5's flow scripts, which equal e045a5c's) wrote a final_pass.odb byte-identical to this one (cmp), and the same SPEF apart from its date line; so the stage repeats at its pinned thread count, as the earlier stages did in the release run.

Base sign-off
-------------

``make -o ... signoff-base SIGNOFF_ARGS=--record`` on the GDS of this database, twice.
The first run (from 05:47 UTC) passed every check item except the two pending rows that nothing failed under any more (``fail pending/*: nothing fails under the pending row xeng:slack``, and the same for xeng:electrical): SIGNOFF FAIL, 27 passed.
The rows xeng:slack and xeng:electrical left signoff/pending, and the second run (06:32 to 07:09 UTC) gave:

.. code-block:: text

   SIGNOFF PASS xeng: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup, func, slow       +0.034523 ns  u_slots.g_generator[3].bank_a_q[6] to u_resolver.g_queue[0].write_count[0]/D
   hold, func, fast        +0.034688 ns  g_bank[2].u_bank.read_data[20] to u_gather.input_data[0][84]/D
   hold, shift, fast       +0.034671 ns  (the same path)
   slew, slow              0 pins over; worst _174118_/A 0.978 ns (at most 1)
   capacitance, slow       0 pins over; worst g_bank[4] B_DOUT[1] 62.87 fF (at most 64)
   fanout                  0 pins over; worst 8 (at most 8)
   clock slew, typical     56.7 ps (at most 150)
   port skew, core_clk     0.189 ns (at most 0.5)
   drc, routing, antenna, lvs   0 markers, 0 violations, 0 nets, clean (495,522 instances compared)
   power, workload, typ    107.8 mW (estimate)
   IR drop                 VDD 0.1015%, VSS 0.0799% (at most 3%)

runs/signoff.csv holds the second run's figures for xeng.

ECO round 1 on the new final database
-------------------------------------

``make -o build/flow/post_route.odb build/flow/eco.gds build/flow/final.v`` (flow/eco_round.tcl of e045a5c, eight threads): the round reads the same full listing (1 net within 2%, buffered), sizes clock buffers, sizes and buffers data paths and repairs hold, routes, extracts in a session of its own and reads the listing again (0 pins over, so no further route).

.. code-block:: text

                         before the round (7.27 ns)    after
   slow setup            -0.266, TNS -15.494, 148      -0.137, TNS -1.198, 25 (flow; scan_en paths included)
   hold fast             +0.035                        +0.050
   slew, capacitance     0                             0
   changed instances     299 in this round

The worst endpoints at 7.27 ns after the round are the step gates of ``g_slot[3]`` (-0.137 ns), ``[5]``, ``[9]`` and ``[11]``, the resolver queue counts and entry_free, and the resolver's class gates.
The ECO keeps the tree's topology, so it cannot add the capture delay that closed the base; only what the base carries helps it.

The ECO revision's sign-off run started beside the base's second run and was killed by the kernel's out-of-memory killer (its Python process at 12 GB, beside the base's run and the start of ECO round 2) after its electrical check had passed and while its slack check reported setup -0.13668 ns at the slow corner (u_slots.g_generator[1].double_q to the g_slot[3] step gate, 20 endpoints).
It was run again alone (07:10 to 07:47 UTC, ``make -o ... signoff-eco SIGNOFF_ARGS=--record``):

.. code-block:: text

   SIGNOFF OPEN xeng_eco (not signed off): 29 passed; open: slack

   setup, func, slow       -0.13668 ns  u_slots.g_generator[1].double_q to the g_slot[3] step gate;
                           20 of 20,249 endpoints miss, 0.8978 ns in all
   hold, func, fast        +0.050169 ns
   slew, capacitance       0 pins over; worst _174118_/A 0.978 ns, g_bank[4] B_DOUT[28] 63.16 fF
   frozen, equiv           every item passes (9,786 registers proved)
   power, workload, typ    112.0 mW (estimate); IR drop VDD 0.106%

runs/signoff.csv holds this run's figures for xeng_eco.

ECO rounds 2 and 3, and the revision's sign-off
-----------------------------------------------

Rounds 2 and 3 are the same script on the round before (``make -o ... build/flow/eco_round2.odb``, then ``eco_round3.odb``, eight threads); both read the full listing before and after their reroute and found nothing to mend after it.

.. code-block:: text

   round   changed in the round   slow setup at 7.27 ns (flow extraction)   hold fast
   1       299                    -0.137, TNS -1.198, 25 (scan_en paths included)   +0.050
   2        82                    -0.083, TNS -0.415, 14                    +0.050
   3        48                    -0.071, TNS -0.224,  9                    +0.050

Round 2 of the older base had made the revision worse (runs/post_route_fourth_pass.rst); on this base each round gained, and the revision now takes all three (``ECO_ROUNDS = 3``, commit 44c7146).
Its sign-off (``make -o build/flow/post_route.odb signoff-eco SIGNOFF_ARGS=--record``, 07:53 to 08:26 UTC):

.. code-block:: text

   SIGNOFF OPEN xeng_eco (not signed off): 29 passed; open: slack

   setup, func, slow       -0.070947 ns  u_slots.offer_valid[2] to the g_slot[3] step gate;
                           9 of 20,249 endpoints miss, 0.2238 ns in all
                           (then g_queue[3] write_count[0] -0.055, a g_queue[2] class gate -0.044,
                            g_queue[0] write_count[0] -0.027, the g_slot[10] step gate -0.011, ...)
   hold, func, fast        +0.050169 ns
   slew, capacitance       0 pins over; worst _174118_/A 0.978 ns, g_bank[5] B_DOUT[28] 62.38 fF
   clock-pin slew, typ     59.2 ps (at most 150)
   frozen, equiv           every item passes
   power, workload, typ    112.0 mW (estimate); IR drop VDD 0.106%, VSS 0.083%

runs/signoff.csv holds this run's figures for xeng_eco.

Own checks
----------

``make -o build/flow/post_route.odb own-checks`` on both final databases (08:31 to 08:53 UTC): floorplan and scan-chain check, four-state reset, scan shift through all eight chains on both revisions, the equivalence of each of the three rounds (``make eco-equiv``) and the ECO count pass; each also failed its bad input.
The ECO count: 120 of 97,014 instances changed in the three rounds together (0.124% against 3%): 9 added, 111 resized, 71 moved, no flop added, no clock net with another driver or loads.
The clock check fails on both revisions:

.. code-block:: text

   base   core_clk 9,729 sinks, insertion 2.306 to 2.989 ns, skew 0.682 ns; axil_clk 2.533 to 2.562 ns, skew 0.030 ns
   ECO    core_clk 9,729 sinks, insertion 2.305 to 2.989 ns, skew 0.684 ns; axil_clk 2.533 to 2.562 ns, skew 0.030 ns

Views
-----

``make -o build/flow/post_route.odb views`` rebuilt the hand-off views of both revisions from these databases (08:59 to 09:35 UTC): CHECK VIEWS PASS on each (326 signal pins and 2 supply pins, three Liberty models), the same pin order in both, and the check failed on its two bad inputs.

What this does not close
------------------------

- The clock tree's insertion and skew: the stage does not move the latest sinks (own check, see runs/README.rst).
- The ECO revision's setup at 7.27 ns (-0.071 ns at 9 endpoints after three rounds).
- A trial of the capture delay with a target of 0.33 ns at 7.58 ns (what 7.27 ns needs, plus the margin) on the same post-route database, timed without routing (scratch session, not kept): 128 cells delayed by 163 buffers, 87 buffers taken out; at 7.58 ns setup +0.032 ns, hold +0.034 ns fast; at 7.27 ns -0.279 ns, TNS -7.699 ns, 73 endpoints not from scan_en. The worst, the ``g_slot[3]`` gate, is held back by hold into its registers (0.048 ns after a second buffer), so the ECO's worst slack would not gain; it was not taken.
