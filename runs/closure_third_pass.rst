Closure at 132 MHz: third full pass
===================================

The build machine was replaced, so the whole flow ran again from synthesis on an empty build folder, with the RTL of c31a817 and the flow of commit fe21d6c.
Three faults of the last recorded run (runs/closure_routed.rst) were fixed at their cause before this pass reached them.
Stage thread counts are those that the Makefile pins.
Figures before extraction are estimates.

The VDD to VSS short
--------------------

The routing check's short on Metal5 at (61.48, 15.39) um and the LVS short were one fault of the power grid, present since the outline was fixed at the locked goal.
The Metal5 straps are a grid of their own, and pdngen does not see the Metal5 landings of the core grid's via stacks from the Metal1 rails up to TopMetal1 (0.62 um tall around each rail).
At an offset of 5.0 um, with a half pitch of four rows, every VSS strap lay on the landings of a VDD rail:

.. code-block:: text

   VDD Metal5  59.90 14.81  63.06 15.43     landing of the VDD rail under the VDD stripe at x 59.88
   VSS Metal5  22.08 15.34 2293.28 17.34    first VSS strap

The straps now lie midway between two rails (offset 5.67 um, flow/pdn.tcl), 0.58 um clear of the landings on both sides.
A scratch scan of the new grid found no Metal5 shape of one supply overlapping a strap of the other (5,208 VDD and 5,297 VSS landings against 54 and 55 straps).

Port buffers
------------

The electrical check's port_buffers item failed 94 ports (resets, ``m_axis_tdata`` and others) that met logic or registers with no buffer between.
flow/detail_place.tcl now runs ``buffer_ports -inputs -outputs`` ahead of the placement repair: 202 input and 98 output buffers, the clock pins left to the tree.
Placement still met 7.58 ns after its repair (WNS +0.001 ns, from -0.735 ns at 200 endpoints before it).

Slew on extracted parasitics
----------------------------

The last post-route repair passed a net whose routed slew was 4.97 ns, because repair_design judges every net from its placement estimate.
Every net that breaks the slew or capacitance limit on the extraction itself now gets an sg13g2_buf_16 at its driver (``buffer_extracted_violators`` in flow/routed.tcl), in the post-route stage and in each ECO round.
The post-route stage also saves its first reroute, extracts it in a session of its own and repeats that buffering and the hold repair on it, then routes what changed again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 300 port buffers; WNS +0.001 ns at 7.58 ns after repair
   * - clock tree
     - 471 balance delay cells; sinks 2.548 to 2.786 ns (placement parasitics); setup -0.088 ns, hold +0.022 ns (fast)
   * - global route after repair
     - 0 overflow; setup -0.683 ns, TNS -31.567 ns, 231 endpoints; hold -0.043 ns (fast)
   * - the same at 7.27 ns
     - -0.984 ns, TNS -158.255 ns, 606 endpoints
   * - detailed route
     - 0 violations after 8 passes (43,789, 18,082, 17,576, 720, 13, 3, 3, 0), 54 minutes on twelve threads
   * - antenna repair
     - 343 nets, 429 diodes; then 9 nets, 14 diodes; then none

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          382871        203519           53.16%             0 /  0 /  0
   Metal3          641756        389296           60.66%             0 /  0 /  0
   Metal4          648930        168197           25.92%             0 /  0 /  0
   Metal5          717498        165546           23.07%             0 /  0 /  0

The detailed route took twice as long as the 24.6 minutes of the last record with the same number of passes.

Post-route repair
-----------------

Before repair, on the stage's own extraction:

.. code-block:: text

   route: slow setup  WNS  -0.673 ns  TNS  -13.330 ns     79 failing endpoints
   route: slow hold   WNS  -0.003 ns  failing: hold 1 (-0.003)
   route: slow slew 922 pins, capacitance 8 pins over the limit
   route: typ  hold   WNS  -0.046 ns  failing: hold 2 (-0.046)
   route: fast hold   WNS  -0.080 ns  failing: hold 67 (-0.080)

The first pass delayed 47 clock leaves for skew-caused hold (25 with sg13g2_buf_2, 22 with sg13g2_dlygate4sd1_1, 3 without room), all of them gated pairing-buffer leaves, inserted 119 hold buffers, buffered 168 nets on their extracted slew or capacitance, and resized 186 and 37 cells for slew and setup: 3,233 instances changed, 3,729 nets rerouted together with the 3,082 nets on SRAM pins and ports.
The gated pairing leaves are already the latest sinks of ``core_clk`` (runs/closure_routed.rst), and the leaf delays make them later still, so they work against the insertion limit.
The leaf step accepts a delay on hold and setup margins only; it should also refuse a delay that takes a sink past the insertion limit, and hold there should be mended with data-path buffers.

The reroute did not converge in time.
Its violations fell from 25,645 after the first pass to 290 after the seventh and 45 after the fourteenth, and then stayed at 45 (Metal2 and Metal3 shorts and spacing), all inside one 50 um tile at (1550 to 1600, 750 to 800) um, beside the southwest corner of bank 4.
That tile holds 325 cells of the gather's select logic (92 sg13g2_a22oi_1, the corner buffers and the placement buffers of its select nets), the same cluster whose net had the 4.97 ns slew in the last record, and the repair added buffers and larger cells to it.
The stage was stopped in its sixteenth pass, after about two and a half hours, to free the machine for the clean-clone test, so there is no post-route database, GDS or sign-off of it in this pass.
The next run should keep the repair's new and resized cells out of that tile (a placement blockage or a padding around the corner buffers), and the leaf delay step should refuse a delay that takes a sink past the insertion limit, as above.

Sign-off of the routed database
-------------------------------

The whole sign-off ran on the routed database before the post-route repair (route.odb, written to GDS as the flow does), in a separate checkout of the same commit, with ``signoff run signoff/xeng.toml -j 6``.
It was not run with ``--record``, so runs/signoff.csv still holds the run of runs/closure_routed.rst.

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 1888 s
           fail pending/*: nothing fails under the pending row xeng:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1916 s
           fail pending/*: nothing fails under the pending row xeng:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2000 s
           fail pending/*: nothing fails under the pending row xeng:drc: remove the row
   OPEN  electrical   7 of 19 items passed, 545 s
           fail slew/func/slow_1p08V_125C: 922 pins over; worst place42241/A 2.701 ns (at most 1), ...
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst _187980_/X 414.5 fF (at most 300), ...
   OPEN  slack        32 of 39 items passed, 559 s
           fail setup/func/slow_1p08V_125C: -0.67275 ns (at least 0), ... 57 of 20249 endpoints miss, by 8.657 ns in all
           fail hold/func/fast_1p32V_m40C: -0.079625 ns (at least 0), ... 67 of 20245 endpoints miss, by 1.66 ns in all
   PASS  mutants      2 of 2 items passed, 2134 s
   SIGNOFF FAIL xeng (not signed off): 25 passed; failed: routing, drc, lvs; open: slack, electrical

Routing, DRC and LVS found nothing (report figures router_violations 0 and drc_violations 0, and no LVS short): the VDD to VSS short is gone and the route is clean.
Their failures are the stale pending rows of the last record, which are now removed.
The electrical check's port_buffers item passed.
Slack and electrical are the figures before the post-route repair, as the stage's own extraction gave them (-0.673 ns setup, 922 slew pins), so the sign-off and the stage's extraction agree.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/closure_routed.rst (post-route)
     - this pass (routed, before post-route repair)
   * - routing check
     - 19,212 violations, 1 VDD to VSS short
     - 0
   * - DRC, LVS
     - 10 markers, 1 short
     - 0, clean
   * - port_buffers
     - 94 ports
     - passed
   * - setup, slow
     - -0.796 ns, 20 endpoints
     - -0.673 ns, 57 endpoints
   * - hold
     - -0.035 ns slow
     - -0.080 ns fast, 67 endpoints
   * - slew over 1 ns, slow
     - 112 pins
     - 922 pins
   * - power on the workload, typical (estimate)
     - 107.7 mW
     - 107.4 mW
   * - static IR drop
     - 0.096%
     - 0.108% (1.299 mV)
   * - clock mean arrival, slow (sign-off)
     - core_clk 2.410 ns, axil_clk 2.675 ns
     - core_clk 2.385 ns, axil_clk 2.680 ns, skew 0.641 ns
   * - utilisation, placed cells
     - 61.2%, 97,277
     - 60.8%, 96,587

The own checks on the same database:

.. code-block:: text

   core_clk: 9729 sinks (17 SRAM clock pins), insertion 2.308 to 2.981 ns, skew 0.673 ns
   axil_clk: 74 sinks (0 SRAM clock pins), insertion 2.796 to 2.826 ns, skew 0.030 ns
   FAIL core_clk insertion 2.981 ns at u_gather.g_lane\[3\].g_entry\[8\].g_half\[1\].word_q\[0\]$_DFF_P_/CLK over 2.7 ns
   FAIL core_clk skew 0.673 ns over 0.6 ns
   FAIL axil_clk insertion 2.826 ns at u_axil.request_data\[30\]$_DFFE_PP_/CLK over 2.7 ns
   CLOCK TREE FAIL

   9786 scan flops, 24388 cells simulated, 1644 cycles, 95 s, database build/flow/route.odb
   SCAN SHIFT PASS

The tree of this pass is later and wider than the last one (2.312 to 2.887 ns, skew 0.575 ns), with the same latest sinks, the gated pairing registers.
The clock check's bad input, four delay cells in front of bank 7's B_CLK, failed as it must (``FAIL core_clk insertion 4.802 ns at g_bank\[7\].u_bank.u_sram.u_macro/B_CLK over 2.7 ns``).
The scan check's two bad inputs, built from this database, failed as they must:

.. code-block:: text

   scan_cut_chain: chain 3: length unknown (netlist 700), clock core_clk, FAIL: netlist trace stops: scan_cut has no driver; scan_out[3] never leaves X
   scan_swap_scd: scan flops on no chain: 19 (\g_lane[2].u_lane.word_a[10]$_DFF_P_, ...), on two chains: 0

.. image:: clock_tree_third_pass.png
   :width: 600

.. image:: congestion_third_pass.png
   :width: 600

The clock nets as routed, and the congestion map of the global route (no overflow).

What was not run
----------------

* The post-route repair did not finish, so the base has no post-route database, GDS, views or sign-off from this pass, and ``make signoff`` was not run.
* The ECO rounds were not run, since they start from the base's post-route database.
* The kit's extra DRC rules and density were not run (decks.extra_rules = false).
