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
