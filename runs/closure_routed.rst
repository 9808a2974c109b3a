Closure at 132 MHz: global routing without overflow, routed and repaired
========================================================================

These runs continue runs/closure.rst on the same netlist (RTL of c31a817), floorplan, placement and clock tree (the tree database of commit ad4e725).
Stage thread counts are those that the Makefile pins: six for the two global-route stages, twelve for detailed routing, antenna repair and the post-route repair.
Figures before extraction are estimates.

Global routing
--------------

The first detailed route of the closure placement (global route of ad4e725, 621 overflow) stalled at 178 to 186 violations from pass 50 to 64, 366 of them Metal4 shorts against bank 4's supply and obstructions, on 22 nets:

.. code-block:: text

   violation type: Short
       srcs: net:net49203 net:VSS
       bbox = (1883.4200, 871.8200) - (1884.5800, 872.0200) on Layer Metal4

The nets ran between the band under bank 4 and the spine above it, for example ``net42227`` from a buffer at (1516, 1361) um to ``g_lane[2].u_lane.word_a[25]`` at (1519, 480) um.
Both pins lie west of the bank, yet the route went over it.
The congestion report showed why: Metal4 overflow was mostly in the closed tiles over bank 4, and Metal5 had 122 more, in the horizontal band under the bank and in the spine beside it, where the layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 left the router too few tracks.
With no room round the bank, the router took the closed tiles.

Metal2 and Metal3 are now held back by 0.5 and 0.35 (flow/route_setup.tcl).
This was judged at global routing first, on the same tree database:

.. list-table::
   :header-rows: 1

   * - layer adjustments (Metal2, Metal3, upper)
     - first route overflow
     - second route overflow
     - setup WNS after the second route (estimate)
     - detailed route
   * - 0.65, 0.5, 0.15 (ad4e725)
     - 580
     - 621 (Metal4 416, Metal5 122)
     - -0.653 ns
     - 178 violations after 64 passes, stalled over bank 4
   * - 0.5, 0.35, 0.15
     - 0
     - 0
     - -0.753 ns
     - 0 violations after 8 passes (24.6 minutes)

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          382871        204197           53.33%             0 /  0 /  0
   Metal3          641756        389107           60.63%             0 /  0 /  0
   Metal4          648930        168270           25.93%             0 /  0 /  0
   Metal5          720469        165166           22.92%             0 /  0 /  0

.. image:: congestion_routed.png
   :width: 600

The detailed route fell from 43,040 violations in its first pass to 913 in the fourth and none in the eighth.
Antenna repair found 373 nets over the ratio and inserted 504 diodes, then 11 more in a second round, and the routes after each ended with no violation; the last check found none.
The filler step placed 399,028 cells.
The two global-route databases of this run were made with the thread count of the experiment (six), which the Makefile now pins for those stages.

Routes after the first
----------------------

Three faults of the detailed router came up once a later stage read a routed database back:

* Where two segments of one net meet at a right angle at an SRAM pin or a port, the router read them as one diagonal wire and stopped (DRT-1010, 36 nets on the second pass's database). The wires in the database are orthogonal. Before its first route, a stage now removes the wires of every net on an SRAM pin or a port (about 3,000) and routes them again along their guides.
* Removing those wires before the incremental global route made the global router reroute all of them, and it had not finished after 20 minutes. They are removed after it.
* After ``extract_parasitics`` in a session, the router's first pass found 1.3 million violations (Metal3 shorts, Metal2 minimum area) where the same database without extraction gave a few hundred. Reading the SPEF instead gave a few hundred too. Extraction ahead of a route now runs in a session of its own (flow/extract.tcl).

The first detailed route also showed that the shorts left over bank 4 stopped changing after about 50 passes.
Each later route would have run all 64 passes on such a stall, about a minute each, so the routes after the first end at 20 passes and those after antenna repair at 10 (``DRT_BOUNDS`` in the Makefile).
The routes of this record ended well inside those bounds.

The antenna stage was split off from the detailed-route stage while the first route ran, and the extraction procedure of flow/routed.tcl changed after the antenna stage had run.
Neither change touches a command that those stages run, so their databases were kept and their stamps written for the new files.

Post-route repair
-----------------

flow/post_route.tcl extracts the routed database with the kit's rules (capacitance scaled by 1.12 and 0.88 for the slow and fast corners, as in sign-off), repairs with margins of 50 ps for hold and setup and 10% for slew and capacitance (doc/specification.rst, Closure), routes what changed, repairs antennas, fills and extracts again.
It delayed four clock leaves whose registers' hold misses the skew alone explained, sized 71 cells on setup paths and added hold and slew buffers, 1,717 instances changed in all.
The reroute of 1,861 changed nets and the 3,086 nets on SRAM pins and ports took 57 minutes and ended with no violation; antenna repair took three rounds (30 nets, then a few) and 34 minutes, and ended with none.

.. list-table::
   :header-rows: 1

   * - own extraction
     - before repair
     - after repair
   * - setup, slow
     - -2.472 ns, TNS -23.159 ns, 94 endpoints
     - -0.796 ns, TNS -2.451 ns, 20 endpoints
   * - hold, fast
     - -0.071 ns, 5 endpoints
     - +0.008 ns
   * - hold, typical
     - -0.005 ns, 1 endpoint
     - +0.076 ns
   * - hold, slow
     - +0.042 ns
     - -0.035 ns, 1 endpoint
   * - slew over 1 ns, slow
     - 719 pins
     - 112 pins
   * - capacitance, slow
     - 6 pins
     - 3 pins
   * - setup at 7.27 ns, slow
     -
     - -1.097 ns, TNS -27.718 ns, 190 endpoints

The two worst endpoints are on one net each that the routed database has and the repair did not see:

.. code-block:: text

   u_gather.g_lane[3].g_entry[8].g_half[1].word_q[4]$_DFF_P_/D   8.918    9.714   -0.796 (VIOLATED)
   g_lane[3].u_lane.word_a[13]$_DFF_P_/D                          9.379   10.010   -0.631 (VIOLATED)
   u_gather.g_lane[3].g_entry[8].g_half[1].word_q[4]$_DFF_P_/D    1.00    4.98   -3.98 (VIOLATED)
   _180865_/Y                                                     1.00    4.97   -3.97 (VIOLATED)

``_180865_`` drives a routed net whose slew is 4.97 ns, while the slew repair judged it from its placement estimate, which it takes for the nets that it changes, and found nothing to do.
The next change is to repair slew on the extracted figures of the worst nets (by buffering those nets explicitly) rather than on placement estimates.
The 18 other endpoints miss by 0.055 to 0.307 ns: lane 3's operand registers, the resolver's queue counts and a slot's step-gate enable, the classes of runs/closure.rst.

Sign-off of the repaired database
---------------------------------

``signoff run signoff/xeng.toml --record`` judged the GDS of the post-route database (flow of commit 33a37bd) and ended SIGNOFF OPEN with 23 checks passed and mutants, routing, drc, lvs, slack and electrical open.
runs/signoff.csv holds its figures.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.79616 ns, ... to u_gather.g_lane[3].g_entry[8].g_half[1].word_q[4]$_DFF_P_/D; 20 of 20249 endpoints miss, by 2.45 ns in all
   fail hold/func/slow_1p08V_125C: -0.035023 ns, u_ingest.bank_write_data[103]$_DFF_P_/Q to g_bank[3].u_bank.u_sram.u_macro/A_DIN[7]; 1 of 20245 endpoints miss
   fail rules/Min_Area/Metal2: 15528 in .../routing/violations.txt
   fail rules/Min_Area/Metal3: 2728, Min_Area/Metal4: 937, Metal_Spacing/Metal2: 18, Metal_Spacing/Metal3: 1
   fail shorts: 1 shorts: VDD to VSS on Metal5 at 61.480 15.385 um
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/M2.a: 1, rule/M2.b: 8, rule/M3.b: 1
   fail shorts (lvs): VDD [_122589_/VDD (463.20, 115.29)] with VSS [_122589_/VSS (463.20, 115.29)]
   fail slew/func/slow_1p08V_125C: 112 pins over; worst ...word_q[4]$_DFF_P_/D 4.984 ns
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_bank[3]...B_DOUT[28] 71.29 fF (at most 64)
   fail port_buffers: 94 ports meet logic with no buffer or pad between: axil_rst_n, core_rst_n, m_axis_tdata[0], ...
   fail all (mutants): 83.333 % (at least 85), 25 of 30 caught

The timing figures are those of the stage's own extraction to within 1 ps (setup -0.796 ns, hold -0.035 ns slow, +0.008 ns fast, +0.076 ns typical).
Clock arrival at the slow corner averages 2.410 ns for ``core_clk`` and 2.675 ns for ``axil_clk``, and the sign-off measures 0.547 ns of skew.
Power on the workload is 107.7 mW and the static IR drop 0.096% (1.155 mV).

The 19,000 minimum-area violations are the stage's own fault: flow/post_route.tcl extracted the block and then saved it, and extraction drops the router's patches from the wires, as the sign-off's note says.
This is also why the router misread a database after extraction (Routes after the first, above).
The stage now saves before it extracts, and the ECO rounds do the same; the post-route stage was run again on that change.
The VDD to VSS shorts on Metal5 at (61.48, 15.39) um and in the LVS at ``_122589_`` (463.20, 115.29) um, the ten DRC markers and the unbuffered ports are new in this run and are not yet diagnosed.
The first ECO round was started on this database and stopped when the fault was found, after its repair had changed 561 instances (sizing and buffers at 7.27 ns).

.. image:: clock_tree_routed.png
   :width: 600

The clock nets as the first detailed route left them (``make pictures``), with the trunk from the southwest pin.

The own clock check (scripts/check_clock_tree.tcl) on this database with the sign-off's slow-corner SPEF:

.. code-block:: text

   core_clk: 9729 sinks (17 SRAM clock pins), insertion 2.312 to 2.887 ns, skew 0.575 ns
   axil_clk: 74 sinks (0 SRAM clock pins), insertion 2.795 to 2.819 ns, skew 0.024 ns
   FAIL core_clk insertion 2.887 ns at u_gather.g_lane\[3\].g_entry\[11\].g_half\[1\].word_q\[1\]$_DFF_P_/CLK over 2.7 ns
   FAIL axil_clk insertion 2.819 ns at u_axil.request_data\[27\]$_DFFE_PP_/CLK over 2.7 ns

Skew now meets its limit once extracted (0.575 ns against 0.951 ns on the second pass), and insertion misses by 0.187 ns on a gated pairing register, where the tree stage's placement estimate had read 2.768 ns.
The post-route repair delayed four leaves for hold, which the tree stage did not plan for.

.. list-table::
   :header-rows: 1

   * - figure
     - second full pass
     - this run
   * - routing check
     - 430 violations, 36 shorts
     - 19,212 violations, 19,211 of them from the dropped patches; 1 VDD to VSS short
   * - setup, slow
     - -0.303 ns, 40 endpoints
     - -0.796 ns, 20 endpoints
   * - hold, worst corner
     - -0.231 ns fast, 146 endpoints
     - -0.035 ns slow, 1 endpoint
   * - slew over 1 ns, slow
     - 1,125 pins
     - 112 pins
   * - clock insertion, core_clk
     - 2.089 to 3.039 ns
     - 2.312 to 2.887 ns
   * - clock skew, core_clk
     - 0.951 ns
     - 0.575 ns
   * - setup at 7.27 ns, own extraction
     -
     - -1.097 ns, TNS -27.718 ns, 190 endpoints

Not run on this database: the scan shift simulation, the ECO's sign-off, and the views of the ECO revision; the base's views were built from it and ``scripts/check_views.py`` passed on them (326 signal pins, 2 supply pins, three Liberty models).
