Layout of the RTL of 82b62ba
============================

The RTL changed at 82b62ba (runs/reset_crossing.rst), so the block was laid out again from synthesis with the flow as it stood (flow scripts unchanged since e045a5c, ECO rounds of 6193677).
Every stage ran in the project's checkout on 2026-12-26 from an empty build folder, on a machine other than the one of the earlier records, at the thread counts pinned in the Makefile (``make build/flow/place.odb``, then ``make build/flow/final.gds``).
No flow setting was changed for this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis
     - 07:58:40
     - 2 minutes
   * - global placement
     - 08:12:06
     - 13.1 minutes; timing-driven iteration 1 inserted 15,515 buffers in 2,601 nets; 1,448 iterations, 1,037 in routability mode
   * - detailed placement
     - 08:15:09
     - ideal clocks, 7.58 ns: -0.024 ns at 4 endpoints (``u_slots.entry_free``, ``u_resolver.bank_read_address``)
   * - clock tree
     - 08:31:13
     - 697 balance pads, 17 ``axil_clk`` root delays; setup -0.098 ns, hold +0.037 ns (fast); sinks 2.432 to 2.658 ns (placement estimate)
   * - global-route repair, global route
     - 08:38:37
     - 0 overflow on every layer (37.8% of the resources used); setup -0.800 ns, hold -0.028 ns (fast), 5 slew pins
   * - detailed route
     - 09:14:40
     - 0 violations after 33 minutes
   * - antenna repair
     - 09:33:49
     - 0 net and 0 pin violations (1,136 s)
   * - post-route repair
     - 10:28
     - see below
   * - final pass, GDS
     - 10:39
     - see below
   * - base sign-off, ECO rounds 1 to 3, ECO sign-off, own checks
     - 12:01
     - ``make -j2 signoff SIGNOFF_ARGS=--record``, see below

The worst paths at the global route were the class gates and entries of ``u_resolver.g_queue[1].g_class[2]`` (-0.800 ns at ``g_entry[2].u_gate``), the same structure that led run E's list (-0.683 ns there).

Post-route repair
-----------------

The stage's own lines, flow extraction:

.. code-block:: text

   route: slow setup  WNS  -0.595 ns  TNS  -30.005 ns    127 failing endpoints      (run E: -0.673 ns)
   route: slow slew 641 pins, capacitance 4 pins over the limit
   route: fast hold   WNS  -0.005 ns  failing: hold 1 (-0.005)
   clock trim: 0 pads removed, 0 kept for setup, 1 axil_clk root delays removed; core_clk 2.242 to 2.653 ns (mean 2.418),
               axil_clk 2.539 to 2.566 ns (mean 2.549), slow, estimated
   post_route: 138 nets break the slew or capacitance limit, 138 buffered at their drivers
   post_route: 1394 instances changed, 1561 nets lose their wires
   post_route: 3079 nets on SRAM pins and ports lose their wires
   post_route_first: fast hold   WNS   0.029 ns  failing: none
   post_route: slow setup  WNS  -0.007 ns  TNS   -0.007 ns      1 failing endpoints      (run E: -0.105 ns, 5)
   post_route: slow slew 3 pins, capacitance 0 pins over the limit
   post_route: fast hold   WNS   0.051 ns  failing: none
   post_route_7.27: slow setup  WNS  -0.308 ns  TNS  -14.712 ns    130 failing endpoints (run E: -0.405 ns, 149)

The one failing endpoint at 7.58 ns is the step gate of ``u_slots.g_slot[2]`` (-0.007 ns).
At 7.27 ns the worst are the step gates of ``g_slot[2]``, ``[6]`` and ``[10]``, the class gates of ``u_resolver.g_queue[1].g_class[2]`` and ``g_queue[1].write_count``.

Final pass
----------

flow/final_pass.tcl on the post-route database, twelve threads:

.. code-block:: text

   final_pass: 51 pins within 2.0% of a slew or capacitance limit or over it, on 12 nets; 4 pin checks over a limit
   final_pass: 12 strong buffers at drivers, 0 repeaters
   capture skew: 5 cells end paths with less than 0.03 ns of setup slack, 5 buffers kept, 0 taken out
   final_pass: slow setup  WNS   0.034 ns  TNS    0.000 ns      0 failing endpoints
   final_pass: slow slew 0 pins, capacitance 0 pins over the limit
   final_pass: fast hold   WNS   0.050 ns  failing: none
   final_pass_7.27: slow setup  WNS  -0.267 ns  TNS  -12.642 ns    125 failing endpoints

The capture-clock buffers went in front of the step gates of ``g_slot[2]``, ``[6]`` and ``[10]`` and the class gates of ``g_queue[1].g_class[2].g_entry[2]`` and ``[0]``.
At 7.27 ns, where the ECO rounds start, the worst are the class gates and entries of ``g_queue[1].g_class[2]``, ``g_queue[1].write_count`` and the offer gate of ``g_generator[1]`` (-0.257 to -0.267 ns).

Sign-off and ECO
----------------

``make -j2 signoff SIGNOFF_ARGS=--record`` from 10:39 to 12:01 UTC, on the databases above, with the working tree at bb0e639 apart from runs/signoff.csv, which the run itself writes.
The base's sign-off ran beside ECO round 1; each stage kept its pinned thread count.

.. code-block:: text

   SIGNOFF PASS xeng: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup, func, slow      +0.033586 ns  u_resolver.written_valid[1] to u_resolver.g_queue[1].g_class[2].g_entry[1].u_gate.u_cell/GATE
   hold, func, fast       +0.03954 ns   s_axis_tdata[11] to u_ingest.skid_data[11]
   slew, capacitance      0 pins over; worst 0.9811 ns, worst g_bank[4] B_DOUT[28] 62.01 fF (at most 64)
   clock-pin slew, typ    69.511 ps;  port skew core_clk 0.125 ns, axil_clk 0.017 ns
   drc, routing, antenna  0 markers, 0 violations, 0 nets;  lvs: 496,279 instances compared, clean
   power, workload, typ   104.0 mW (estimate);  IR drop VDD 0.117%, VSS 0.085%

   eco_round1_before: slow setup  WNS  -0.267 ns  TNS  -12.642 ns    125 failing endpoints
   clock sizing: 4 launch pads and 79 capture buffers on failing paths, 22 left on nets longer than 300 um, 53 resized
   eco_round1: setup by sizing, pass 1: slow WNS -0.073 ns on the extraction
   eco_round1: slow setup  WNS   0.014 ns  TNS    0.000 ns      0 failing endpoints
   eco_round2: setup by sizing, pass 1: slow WNS 0.044 ns on the extraction
   eco_round2: slow setup  WNS   0.044 ns  TNS    0.000 ns      0 failing endpoints
   eco_round3: slow setup  WNS   0.044 ns  TNS    0.000 ns      0 failing endpoints   (nothing sized)
   eco_round3: fast hold   WNS   0.050 ns  failing: none

   SIGNOFF PASS xeng_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   setup, func, slow      +0.043663 ns  u_resolver.written_valid[0] to u_resolver.g_queue[1].g_class[2].g_entry[1].stored_q[12]/D
   hold, func, fast       +0.049916 ns  s_axis_tdata[38] to u_ingest.skid_data[38]
   power, workload, typ   108.1 mW (estimate);  IR drop VDD 0.122%, VSS 0.088%;  frozen items: 0 changes

Own checks, all passed on both revisions: floorplan and scan chains (9,794 scan flops, chain 7 with 80 ``axil_clk`` flops), the four-state reset check, the scan shift through all eight chains on final.odb and on eco.odb with both bad cases failing, the equivalence of each ECO round, and the instance count:

.. code-block:: text

   changed in all, each instance once              123       2918      (18 added, 105 resized, 71 moved; 0.126%)
   sequential instances added                        0          0
   clock nets with another driver or loads           0          0
   ECO COUNT PASS

The clock insertion and skew check, on each level's sign-off slow SPEF:

.. code-block:: text

   base  core_clk: 9731 sinks (17 SRAM clock pins), insertion 2.229 to 2.656 ns, skew 0.428 ns
         axil_clk: 80 sinks (0 SRAM clock pins), insertion 2.538 to 2.566 ns, skew 0.028 ns
   ECO   core_clk: 9731 sinks (17 SRAM clock pins), insertion 2.231 to 2.656 ns, skew 0.425 ns
         axil_clk: 80 sinks (0 SRAM clock pins), insertion 2.538 to 2.566 ns, skew 0.028 ns
   CLOCK TREE PASS (both), and it still fails on its bad case, naming the late SRAM clock pin

The tree's flow is the one whose routed tree missed at 2.306 to 2.989 ns (skew 0.682 ns) on the layout of c31a817.
Its balance on the placement estimate ended at 2.472 to 2.692 ns here, the post-route trim took out no ``core_clk`` pad and one ``axil_clk`` root delay, and the routed tree came out earlier than the estimate instead of later.
The longest clock nets of this tree still span 600 to 1,100 um (``clknet_4_10_0_core_clk_tap`` 1,097 um with 5 loads), so the 44 ps of margin follows this placement and its routes; no change of the tree is claimed from it.

Views
-----

``make views`` from 11:40 UTC on final.odb and eco.odb: check_views passed on both revisions (326 signal pins, 2 supply pins, 3 Liberty models, 326 pin-order rows), the two pin orders are equal, and the check failed on a LEF without ``m_axis_tlast`` and on a missing Liberty file.

Pictures
--------

``make pictures`` drew runs/layout_82b62ba_floorplan.png (the tree database: cell density, channel fences and the clock trunk), runs/layout_82b62ba_clock_tree.png (the clock nets as routed) and runs/layout_82b62ba_congestion.png (the global route, with no overflowed GCell).

Release bars
------------

``signoff run signoff/xeng.toml --release -j 7`` and ``signoff run signoff/xeng_eco.toml --release -j 7``, side by side from 12:22 to about 12:40 UTC on the same databases, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS xeng: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xeng_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each level's figures with runs/signoff.csv as renewed by the run above (16 of 16 items passed on each).

Not run
-------

- ``make signoff`` from a clean checkout. The stages ran in three make calls in the project's checkout, which held uncommitted bench and document edits during the flow's first hours; none of them is an input of a flow stage.
