Post-route repair, fourth pass: the clock pads judged on the extraction, repeaters, setup in the second pass
=========================================================================================================

The repaired base of runs/post_route_third_pass.rst left three classes open: setup at 9 endpoints (-0.522 ns), slew at 11 pins on nets that a strong buffer already drove, and the clock tree (latest sink 2.999 ns, skew 0.687 ns).
This record covers the post-route runs on the same routed database (build/flow/route.odb: the third full pass, flow of fe21d6c, RTL of c31a817) with the changes of commits 03c7b82 and 0bcc30e, the ECO rounds on the result, and their sign-off.
Each post-route run is the Makefile's stage command (``DRT_END_ITER=20 DRT_ANTENNA_END_ITER=10 openroad -exit -no_init -threads 12 flow/post_route.tcl``) with ``FLOW_DIR`` set to a folder of its own that holds a link to route.odb, so that the databases of earlier runs stay.
A clean clone of the repository (``make signoff-base`` from an empty build folder, checked out at 03c7b82 and moved before its post-route stage to later commits that change only post-route and ECO scripts and documents) rebuilt every stage from synthesis to global routing in the same hours, and each of its databases (synthesis netlist, floorplan, grid, placement, scan stitch, tree, global-route repair, global route) was byte-identical to the one that the routed database of these runs was built from. Its detailed route was paused while runs E and the ECO ran and had not ended when this record was written.
Figures of the flow's own extraction are estimates against the sign-off's.

What was read before the runs
-----------------------------

Three reads on the third pass's databases decided the changes (scratch scripts, not kept).

The slew misses.
Every one of the 11 slow-corner pins sits on a net that the post-route repair had already given an ``sg13g2_buf_16`` at its driver, and every such net runs 400 to 1,000 um from that buffer to the loads that miss:

.. code-block:: text

   net                        driver (um)        missing load (um)            slew (ns)
   post_route_slew_7_net      1179.4, 1341.9     place42175/A 1632.5, 771.1   1.98
   post_route_slew_8_net      1237.4, 1232.3     place42256/A 1621.4, 756.0   1.32
   post_route_slew_108_net    1563.4, 1062.2     _122715_/B_N 1549.9, 623.7   1.30 (and 4 diodes, place53675)
   post_route_slew_3_net      1621.4,  699.3     _244104_/B1  1572.0, 1069.7  1.22
   post_route_slew_48_net     1587.8,  691.7     _244126_/B1  1582.6, 1081.1  1.15
   post_route_slew_76_net     1527.8,  733.3     _244215_/A_N 1535.0, 1069.7  1.07

The repair puts the strong buffer at the driver, so a net whose wire alone is too slow stays slow; a repeater half way to the missing loads halves the wire that each driver sees (flow/repeaters.tcl).

The clock sinks, with the sign-off's slow SPEF on the base's final database:

.. code-block:: text

   core_clk arrivals   2.30-2.35  242   2.40  1646   2.50  1978   2.60  488   2.70  277   2.80  52   2.95  8
                       2.35       827   2.45  2059   2.55  1719   2.65  288   2.75  129   2.85  16
   axil_clk arrivals   2.75  5    2.80  69

482 core_clk sinks arrive after 2.7 ns, and nearly every late one sits below a balance pad (``clock_pad_*``, sg13g2_buf_4) that the balance placed on the placement estimate; axil_clk is 0.3 ns past core_clk's mean, behind its root delay cells.

The worst paths at 7.27 ns, on ECO round 2's database: all 27 failing endpoints start at slot-generator registers whose clock passes balance pads (``clock_pad_138``, or the chain ``clock_pad_0``, ``clock_pad_47``, ``clock_pad_336``), while the step clock gates, ``entry_free`` and the resolver's queue counts that they end at have none.
The step gate path of ``g_slot[7]`` launches at 2.486 ns behind the gated offer clock and is captured at the gate's own clock pin at 1.609 ns, 0.88 ns of skew against it, through 24 levels of logic.
Resizing on that database, with its extraction:

.. code-block:: text

   change                                   WNS (ns)   TNS (ns)   fast hold (ns)
   none                                     -0.236     -2.182     0.038
   clock_pad_138 as sg13g2_buf_8            -0.218     -1.744     0.038
   clock_pad_138 as sg13g2_buf_16           -0.218     -1.702     0.038
   clkbuf_leaf_67 (capture) as sg13g2_buf_4 -0.227     -1.795     0.038
   clkbuf_leaf_67 as sg13g2_buf_2           -0.227     -1.607     0.010
   the ECO's clock sizing step (73 cells)   -0.165     -0.671     0.038

The last line is flow/clock_skew.tcl on that database before its slew and net-length guards were added.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - what it showed
   * - D: pads above late sinks and on launch paths taken out, repeaters, setup in the second pass
     - 03c7b82 (a first start stopped in the skew-caused hold step with a garbled command name, after pads had been deleted and created again in the session; the trim now bypasses a pad while it is judged)
     - the reroute took a trimmed clock net around the dense corner; stopped in its second pass; see below
   * - E: the same without the pads above late sinks
     - 0bcc30e
     - see below

Run D
-----

.. code-block:: text

   route before repair (flow extraction)   setup -0.673 ns (79 endpoints), hold -0.080 ns fast, 922 slew pins slow
   clock trim, pads above sinks later      66 removed, 13 kept for setup; 2 axil_clk root delays removed
     than 2.6 ns                           core_clk 2.308 to 2.753 ns, axil_clk 2.530 to 2.559 ns (estimate before the reroute)
   clock trim, launch paths                clock_pad_200 removed (6 sinks; -0.562 ns to -0.398 ns on the paths it launched);
                                           8 kept, 4 of them because sinks below would come earlier than 2.308 ns
   skew-caused hold                        29 leaves: 14 sg13g2_buf_2, 14 sg13g2_dlygate4sd1_1, 1 no room
   hold repair                             111 buffers
   extracted slew and capacitance          168 nets, 168 sg13g2_buf_16; no repeater (no strong net missed yet)
   setup sizing                            93 endpoints: 40 resized, 17 pin swaps
   reroute                                 2,420 instances changed, 2,878 nets
   detailed route                          16,472 / 2,366 / 1,869 / 107 / 11 / 0, 1,567 s
   antennas                                24 nets, 41 diodes, then 0; 2,074 s
   first-pass extraction                   hold -0.597 ns slow (51), -0.605 ns typical (61), -0.572 ns fast (83)
                                           slew 43 pins slow, 10 typical, 3 fast

The hold misses of the first pass were all scan paths (SCD) into the registers of two gated pairing branches, ``g_lane[3].g_entry[4].g_half[1]`` and ``g_lane[3].g_entry[8].g_half[1]``, whose clock now arrived at 3.47 ns:

.. code-block:: text

   clkbuf_4_14__f_core_clk_tap/X   fanout 7, 0.772 pF   1.774 ns
   u_gather.g_lane[3].g_entry[4].g_half[1].u_gate.u_cell/GCLK          +1.317   3.091 ns

Before the trim, that net (``clknet_4_14__leaf_core_clk_tap``, driver at 1550, 964 um) fed the entry[4] gate at 1880, 677 um and, through ``clock_pad_218`` at 1609, 669 um, the entry[8] gate beside it; with the pad out its loads sit in the same places, but the reroute of the whole net, which runs past the dense corner beside bank 4 (x 1500 to 1700 um, y 700 to 800 um), doubled its capacitance from 0.381 to 0.772 pF.
Everywhere else the trim did what it was meant to: on the same extraction the core_clk sinks spread from 2.30 to 2.85 ns, with 52 above 2.75 ns against 205 on the base, and axil_clk arrived between 2.50 and 2.60 ns.
The 64 late registers put the latest sink at 3.6 ns, past the base's 2.999 ns, so run D was stopped in its second pass (whose hold repair had added 244 buffers for these misses) and the pads above late sinks are no longer taken out (0bcc30e).
A trimmed pad's loads join a net that the router then routes again from scratch, and no check before the reroute can tell where it will go round a crowded region; the clock class stays open (signoff/pending) with this as its fourth attempt.

Run E
-----

Run E is what the flow of 0bcc30e gives; its database became build/flow/post_route.odb, final.odb and final.gds (``make -o build/flow/post_route.odb build/flow/final.gds``).
It ran beside run D for its first ten minutes and beside a clean clone's detailed route for its first half hour, which slows a run but does not change it.

.. code-block:: text

   route before repair (flow extraction)   setup -0.673 ns (79 endpoints), hold -0.080 ns fast, 922 slew pins slow
   clock trim                              2 axil_clk root delays removed (axil_clk 2.530 to 2.559 ns, estimate)
                                           launch paths: clock_pad_212 removed (25 sinks; -0.673 to -0.492 ns on the
                                           paths it launched), clock_pad_200 (6 sinks; -0.551 to -0.388 ns), 8 kept
   skew-caused hold                        50 leaves: 22 delayed (sg13g2_buf_2), 25 no room, 3 already late
   hold repair                             153 buffers
   extracted slew and capacitance          168 nets, 168 sg13g2_buf_16; no repeater
   setup sizing                            88 endpoints: 38 resized, 17 pin swaps
   reroute                                 2,353 instances changed, 2,944 nets
   detailed route                          16,097 / 2,312 / 1,813 / 98 / 1 / 0, 1,876 s
   antennas                                26 diodes, then 0; 1,517 s
   first-pass extraction                   hold +0.125 slow, +0.095 typical, -0.025 fast (1 endpoint);
                                           slew 61 pins slow, 6 typical, 6 fast

   second pass, on the first pass's extraction
   extracted violators                     8 nets: 7 sg13g2_buf_16 at the driver, 1 repeater
                                           (post_route_slew_16_net, 6 loads 286 um from its driver)
   setup sizing                            17 endpoints: 4 resized, 12 pin swaps
   hold repair                             18 buffers
   reroute                                 202 instances changed, 261 nets; 1,444 / 184 / 123 / 0, 539 s
   antennas                                0 after the repair; 1,284 s

   after repair (flow extraction, 7.58 ns):
   slow setup  WNS  -0.105 ns  TNS   -0.209 ns      5 failing endpoints
   slow hold   WNS   0.129 ns  failing: none
   slow slew 2 pins, capacitance 0 pins over the limit
   typ  setup  WNS   1.875 ns  TNS    0.000 ns      0 failing endpoints
   typ  hold   WNS   0.095 ns  failing: none
   typ  slew 0 pins, capacitance 0 pins over the limit
   fast setup  WNS   2.525 ns  TNS    0.000 ns      0 failing endpoints
   fast hold   WNS   0.034 ns  failing: none
   fast slew 0 pins, capacitance 0 pins over the limit
   at 7.27 ns:
   slow setup  WNS  -0.405 ns  TNS  -16.515 ns    149 failing endpoints

The five setup misses at 7.58 ns:

.. code-block:: text

   u_slots.g_slot[7].u_step_gate.u_cell/GATE                -0.105
   u_slots.g_slot[3].u_step_gate.u_cell/GATE                -0.075
   u_resolver.g_queue[5].write_count[2]$_DFF_PN0_/D         -0.015
   u_slots.entry_free[6]$_DFF_PN1_/D                        -0.008
   u_resolver.g_queue[5].write_count[0]$_DFF_PN0_/D         -0.006

Against run C: the lane register behind the dense corner (-0.522 ns) is gone, the worst is the step gate class at -0.105 ns (-0.107 ns in run C), and the base's headroom at 7.27 ns is -0.405 ns at 149 endpoints, against -0.822 ns at 155.
The second pass's sizing found little left to size (4 cells for 17 endpoints): on these paths sizing is spent, and what is left is the skew of the step gate class, which launches behind the gated offer clock and is captured at the gate's own clock pin.
The slew misses fell from 11 to 2 pins (1.02 ns each, ``place42008/A`` and ``_233328_/Y``), and the first pass's hold miss at the fast corner was mended by the second.
In both passes the antenna step ran the detailed router twice more after the check had found no violation, since ``repair_antennas`` returned true with nothing to insert; flow/routed.tcl is an input of the route stage, so the loop is left as it is (about 10 minutes a pass).

ECO round 1 on run E's database
-------------------------------

``make -o build/flow/final.gds build/flow/eco_round1.odb`` (flow/eco_round.tcl of 27be8b9, eight threads) at 7.27 ns:

.. code-block:: text

   before (flow extraction)    setup -0.405 ns, TNS -16.515 ns, 149 endpoints; hold met; slew 2 pins slow
   extracted violators         1 net, 1 sg13g2_buf_16; no repeater
   clock buffer sizes          5 launch pads and 84 capture buffers on failing paths; 24 left on nets over 300 um;
                               56 resized (clock_pad_336 to sg13g2_buf_8; 53 leaf and gated-subtree buffers to
                               sg13g2_buf_4, 2 to sg13g2_buf_8)
   setup by sizing             163 endpoints: 49 upsized, 50 pin swaps (estimate +0.029 ns, 1 endpoint)
   hold                        2 buffers
   legalization and reroute    317 instances changed, 392 nets rerouted
   detailed route              2,014 / 236 / 117 / 5 / 5 / 0, 858 s; antennas 0, 58 s
   after (flow extraction):
   slow setup  WNS  -0.260 ns  TNS   -1.909 ns     32 failing endpoints
   slow hold   WNS   0.131 ns  failing: none
   slow slew 2 pins, capacitance 0 pins over the limit
   typ  hold   WNS   0.095 ns  failing: none
   fast hold   WNS   0.030 ns  failing: none

The worst endpoints left are the slots' step clock gates (``g_slot[7]`` -0.260 ns, ``g_slot[3]`` -0.231 ns, ``g_slot[11]`` -0.155 ns), then resolver queue counts and ``entry_free`` at -0.06 to -0.09 ns.
As in the third pass, the sizing step's estimate (+0.029 ns) is far from what the extraction after the reroute gives: the cells are sized on the wires of the old cells.
The capture buffers made weaker are leaves of ungated registers and the gated subtrees of resolver queue entries; no buffer on the step gates' clock paths was resized, and the log does not say which guard left them.

Base sign-off of run E
----------------------

``signoff run signoff/xeng.toml --record -j 6 --out build/signoff/xeng``, the command of ``make signoff-base`` at another parallelism, on final.odb and final.gds of run E; runs/signoff.csv holds its figures.

.. code-block:: text

   SIGNOFF OPEN xeng (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.10452 ns (at least 0), u_slots.g_generator[1].double_q$_DFF_P_/Q
        to u_slots.g_slot[7].u_step_gate.u_cell/GATE; 5 of 20249 endpoints miss, by 0.2088 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst place42008/A 1.015 ns (at most 1), _233328_/Y 1.015 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[0].u_bank.u_sram.u_macro/B_DOUT[28] 64.77 fF (at most 64)
   (the same slew and capacitance pins in the shift mode)
   PASS  routing, drc, lvs, antenna, ir, equiv, rtl, gatesim, mutants, coverage, bench, crossings, clocks, ...

.. list-table::
   :header-rows: 1

   * - figure
     - run C (runs/post_route_third_pass.rst)
     - run E
   * - setup, slow
     - -0.522 ns, 9 endpoints, TNS -0.780 ns
     - -0.105 ns, 5 endpoints, TNS -0.209 ns
   * - hold, fast / typical / slow
     - +0.040 / +0.095 / +0.126 ns
     - +0.034 / +0.095 / +0.129 ns
   * - slew over 1 ns, slow
     - 11 pins, worst 1.982 ns
     - 2 pins, 1.015 ns
   * - capacitance
     - 1 pin (64.71 fF against 64 fF)
     - the same pin, 64.77 fF
   * - setup at 7.27 ns (flow extraction)
     - -0.822 ns, 155 endpoints
     - -0.405 ns, 149 endpoints
   * - clock mean arrival, slow; skew (sign-off)
     - core 2.389 ns, axil 2.680 ns; 0.654 ns
     - core 2.389 ns, axil 2.428 ns; 0.649 ns
   * - clock check (own, sign-off SPEF)
     - core_clk 2.311 to 2.999 ns, skew 0.687 ns; axil_clk 2.796 to 2.826 ns
     - core_clk 2.307 to 2.989 ns, skew 0.682 ns; axil_clk 2.532 to 2.562 ns
   * - power on the workload, typical (estimate)
     - 107.8 mW
     - 107.8 mW
   * - static IR drop
     - 0.102%
     - 0.101% (1.217 mV)
   * - utilisation, placed cells
     - 61.1%, 96,993
     - 61.1%, 96,978

The clock check fails on core_clk as before: the latest sink is still the gated pairing register behind ``clock_pad_218`` (runs/post_route_third_pass.rst, The latest clock sink), which run E leaves in place; axil_clk now meets the insertion limit.
The capacitance pin is an SRAM data output whose own Liberty limit is 64 fF; the flow's own extraction reads it within the limit (no capacitance pin over in the report after repair), so the post-route stage does not buffer it, while the sign-off's extraction reads it 0.77 fF over.

ECO round 2
-----------

Round 2 ran on round 1's database (``make -o build/flow/final.gds -o build/flow/eco_round1.odb build/flow/eco_round2.odb``):

.. code-block:: text

   extracted violators     1 net, 1 buffered
   clock buffer sizes      5 launch pads and 20 capture buffers on failing paths, 12 left on nets over 300 um, 0 resized
   setup by sizing         7 upsized, 31 pin swaps; hold 1 buffer
   reroute                 82 instances changed, 128 nets; 3,096 nets on SRAM pins and ports routed again along
                           their guides before the detailed route (flow/routed.tcl)
   detailed route          1,282 / 145 / 51 / 0, 786 s; antennas 0, 47 s
   after (flow extraction):
   slow setup  WNS  -0.380 ns  TNS   -2.494 ns     34 failing endpoints
   slow hold   WNS   0.132 ns;  fast hold 0.050 ns
   slow slew 0 pins, capacitance 0 pins over the limit

The round made setup worse: the step gate of ``g_slot[7]`` went from -0.260 to -0.380 ns, ``g_slot[3]`` from -0.231 to -0.352 ns, and ``entry_free[6]`` from -0.078 to -0.184 ns.
Its sizing was judged on round 1's extraction and the reroute of the sized cells' nets took back more than it gave, as in round 2 of the third pass (-0.275 to -0.236 ns there).
Round 2 is therefore not part of the ECO revision (``ECO_ROUNDS`` stays 1).
The step gate class needs a move that the rounds do not have: its launch registers sit behind the gated offer clock and a balance pad, and its capture is the gate's own clock pin, early in the tree.

ECO revision: round 1, its checks and sign-off
----------------------------------------------

``ECO_ROUNDS`` stays 1. ``make eco-equiv`` (round 1) and ``make check-eco-count``, with the databases held (``-o``):

.. code-block:: text

   eco round 1 equiv: pass

   instances in the frozen database              96987
   added 3, removed 0, resized 104, moved 71
   changed in all, each instance once              107       2909
   changed, percent of frozen                   0.110%     3.000%
   sequential instances added 0, macros changed 0, clock nets (frozen, ECO) 3283, 3283, changed 0
   eco_count: passes on build/flow/eco.odb and eco_legal, fails on eco_many_resized eco_added_flop
   eco_clock_swap eco_macro_moved and a missing database

The 104 resized instances hold the round's 56 clock buffers: the topology of every clock net is unchanged.
The ECO level's recorded sign-off (``signoff run signoff/xeng_eco.toml --record -j 8 --out build/signoff/xeng_eco``, the command of ``make signoff-eco``), with its pending rows written before the run:

.. code-block:: text

   SIGNOFF OPEN xeng_eco (not signed off): 28 passed; open: slack, electrical;
   not applicable: rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.25997 ns, u_slots.offer_valid[2]$_DFF_PN0_/Q to
        u_slots.g_slot[7].u_step_gate.u_cell/GATE; 27 of 20249 endpoints miss, by 1.701 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _123370_/A 1.022 ns, _123239_/Y 1.022 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; B_DOUT[28] of bank 0, 64.72 fF (at most 64)
   PASS equiv, frozen (5 of 5), routing, drc, lvs, ir (0.106%, 1.269 mV), power (111.8 mW, estimate),
        mutants, gatesim, rtl, ...
   hold +0.030 ns fast; clock skew (sign-off) 0.650 ns; clock-pin slew 59 ps; 96,981 placed cells

The own checks on eco.odb: scan shift passes (9,786 flops) and its two bad inputs fail.
The clock check on eco.odb with the ECO sign-off's slow SPEF gives core_clk 2.307 to 2.990 ns, skew 0.682 ns, and axil_clk 2.533 to 2.562 ns, and fails on core_clk as the base does; its bad input (four delay cells before bank 7's B_CLK) fails too.
The round's weaker leaf buffers moved no sink past the base's latest one (2.989 to 2.990 ns).

Views
-----

``make views-base views-eco`` with the databases held, then ``cmp`` of the two pin orders and ``make check-views-bad`` (the steps of ``make views``): check_views passed on both revisions (326 signal pins, 2 supply pins, 3 Liberty models written each in a session of its own corner, 326 pin-order rows), the pin orders are equal, and the check failed on a LEF without ``m_axis_tlast`` and on a missing Liberty file.

.. image:: clock_tree_fourth_pass.png

The clock nets of run E's final database as routed (flow/picture_data.tcl and flow/picture.py, the generators of ``make pictures``, run on build/flow/final.odb).

Electrical pass on run E's final database (trial)
-------------------------------------------------

Why the last slew and capacitance misses were left.
The post-route stage and the ECO rounds take the nets to mend from ``report_check_types -max_slew -violators`` and ``-max_capacitance -violators`` (``buffer_extracted_violators`` in flow/routed.tcl).
On run E's final database with the flow's own extraction, the capacitance listing with ``-violators`` is empty at every corner, while the same command without ``-violators`` prints the pin that sign-off fails (OpenROAD 26Q2, read in a session of its own):

.. code-block:: text

   report_check_types -max_capacitance -digits 5 -corner slow
   g_bank[0].u_bank.u_sram.u_macro/B_DOUT[28]    0.06400    0.06477   -0.00077 (VIOLATED)

   report_check_types -max_capacitance -violators -digits 5 -corner slow
   (no lines)

The flow's slow SPEF and sign-off's give this net the same total (0.0554835 at a C_UNIT of 1.12 pF, 62.14 fF of wire, 2.6 fF of pin), so the miss is not an extraction difference.
Why ``-violators`` leaves the pin out was not looked into in the tool's source.
The two slew pins are the two ends of one net: ``_233328_`` (sg13g2_o21ai_1) drives 290 um of wire to ``place42008/A`` (1.015 ns).
The first pass mended every net that its listing named; this one broke the limit only after the second pass's sizing and reroute, after which no step read slew again.

The trial, ``make -o build/flow/post_route.odb -o build/flow/final.odb -o build/flow/final.gds electrical-pass`` (flow/electrical_pass.tcl with flow/routed.tcl and flow/repeaters.tcl of this commit, three threads, on run E's final.odb): the worst 1,000 pins of each corner and kind are read from the listing without ``-violators``, and every signal net with a pin within 2% of its limit or over it gets an sg13g2_buf_16 at its driver (or an sg13g2_buf_8 half way, where a buf_16 drives it already).
A first version that listed every pin had not finished the slow corner's slew listing after 12 minutes and was stopped; the listing now holds the worst 1,000 pins and stops the stage if the last of them is still within the margin.

.. code-block:: text

   electrical: 64 pins within 2.0% of a limit or over it, on 16 nets
     (61 slew pins at slow, the worst place42008/A -0.01525 ns and _233328_/Y -0.01502 ns;
      3 SRAM outputs at slow: bank 0 B_DOUT[28] -0.77 fF, bank 5 B_DOUT[29] -0.24 fF, bank 7 B_DOUT[28] +0.39 fF)
   electrical: 16 strong buffers at drivers, 0 repeaters
   detailed route 1,938 s, 0 violations after 3 passes; antenna: 1 violation found, repaired, 0 after;
   the antenna loop then ran the router twice more with nothing to do (5,304 s in all at three threads)

   after, flow extraction        before                 after
   slow setup WNS, TNS, ends     -0.105, -0.209, 5      -0.105, -0.212, 5
   hold WNS slow, typ, fast      +0.129, +0.095, +0.034 unchanged
   slew pins over 1 ns, slow     2 (1.015 ns)           0, worst place48374/A 0.983 ns
   capacitance, worst pin slow   64.77 fF (bank 0)      62.91 fF, bank 4 B_DOUT[1], against 64 fF
   typ and fast                  within                 within

In the flow's extraction the trial closes both electrical classes and leaves setup and hold where they were.
Sign-off's own extraction and timing on the trial database, ``signoff run signoff/xeng.toml -D database=electrical --only electrical,slack -j 3 --out build/signoff/electrical_trial`` (the configuration's ``database`` entry, added for this, names final by default):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row xeng:electrical: remove the row
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.10495 ns, u_slots.g_generator[1].double_q$_DFF_P_/Q to
              u_slots.g_slot[7].u_step_gate.u_cell/GATE; 5 of 20249 endpoints miss, by 0.2123 ns in all
   figures: period_ns=7.58 setup_slack_ns=-0.10495 hold_slack_ns=0.03424

Every slew, capacitance and fanout item passes in sign-off on the trial database; the electrical check fails only because the pending row, written for the release's database, has nothing left to cover there.
Setup loses 0.4 ps and TNS 3.5 ps; hold is unchanged.
The row stays, since the release's databases keep the misses.
The fix for the next pass of the base and of the ECO rounds: read the listing without ``-violators`` with this margin, and run this pass after the post-route stage's second route as its last step.
