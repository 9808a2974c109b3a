First clock tree and routing at N = 12
======================================

``make route`` took the timing-driven placement of commit b05043f through the clock tree (flow/cts.tcl), global routing (flow/global_route.tcl) and detailed routing (flow/detail_route.tcl), as a first pass that records what misses.
The clock tree stage and the first global route ran with the scripts of commit 58c5ac8, the second global route and the detailed route with those of aea4c36 and the edits described below.
Timing figures before extraction are estimates: the tree stage uses placement parasitics, global routing its own.

Clock tree
----------

The stock tree builder ran with sink clusters of at most eight (the kit's fanout limit), buffers of drive 4 to 16 every 150 um, and no non-default rule.
After it the SDC was read again with propagated clocks, and setup and hold were repaired.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - specification
   * - setup WNS after the tree (slow)
     - -0.165 ns
     -
   * - hold WNS after repair (fast)
     - -0.538 ns (``scan_out[7]``), then SRAM ``A_DIN`` of bank 2 at -0.23 ns
     - 0
   * - hold buffers inserted
     - 578, with 10,525 endpoints violating before repair
     -
   * - clock arrival at core_clk flops (slow, 10th percentile to maximum)
     - 2.93 to 3.31 ns, median 3.10 ns
     - insertion at most 2.7 ns
   * - clock arrival at the clock gates
     - 2.27 to 2.76 ns
     -
   * - clock arrival at the SRAM clock pins
     - up to 3.26 ns
     -
   * - clock arrival at axil_clk flops
     - from 0.44 ns
     - balanced to core_clk at the crossing
   * - setup skew reported for core_clk
     - 1.31 ns, uncertainty included
     - skew at most 0.6 ns

Before hold repair the worst hold path ran from ``scan_en`` to the flops' SCE pins, because the flow leaves ``scan_en`` free with an input delay of 0 and the flops are clocked about 3 ns later.
Repair put its buffers on the ``scan_en`` tree, so 578 cells cleared almost all of the 10,525 endpoints.
``scan_out[7]`` is budgeted against ``core_clk`` in constraints/xeng_func.sdc, while chain 7 is clocked by ``axil_clk``, whose tree is about 2.7 ns earlier. Chain 7's ports are now budgeted on ``axil_clk`` (commit after f9a098a), which the next clock tree run will show.

The tree misses the insertion and skew limits. The stock builder treats the 234 clock gates and 9 SRAMs as macro sinks on a tree of their own and builds a separate tree behind every gate, and the ``axil_clk`` tree of 74 flops is not balanced to ``core_clk`` at all.
The designed trunk from the southwest pin, the SRAM clock pins on the register tree and the balance of the two clocks are still to be written.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - rounds of rip-up
     - overflow (Metal2, Metal3, Metal4, Metal5)
     - share at tiles of no capacity
     - result
   * - first (58c5ac8)
     - 50
     - 10,594 (4,410, 1,041, 3,865, 1,278)
     - 91%
     - stopped with GRT-0116
   * - second (aea4c36)
     - 10, then ``-allow_congestion``
     - 6,890 (3,424, 414, 2,016, 1,036)
     - not counted
     - passed on to the detailed router

Binning the first run's overflow by 200 um squares puts all of it in the two bank columns (x from 0 to 800 um and 1,600 to 2,400 um, y from 800 to 1,400 um), where the SRAM pins sit just inside the macro outlines.
The spine and the south band have none.
Usage was 43% on Metal2, 58% on Metal3 and under 20% on Metal4 and Metal5, and the wire length was 8.86 m.

In the second run, one round of antenna repair inserted 313 diodes and 313 jumpers and then rerouted 22,499 nets, which had not finished after 25 minutes and was stopped.
Antenna repair now follows detailed routing instead.
After the second global route the estimated setup WNS was -1.819 ns and hold WNS -1.051 ns. The worst setup paths are the resolver's queue write stage (issue register and queue entries of bank 4).

Detailed routing
----------------

The detailed router went from 94,303 violations after its first pass to 51,179, 47,412 and 11,584, and then stalled: 9,290, 9,142, 8,954, 8,855, 8,819 and 8,658 over the next passes, 2 to 4 minutes each on eight threads.
We stopped it there. The last pass's count by kind and layer was:

.. list-table::
   :header-rows: 1

   * - kind
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - short
     - 20
     - 5
     - 6,900
     - 297
   * - metal spacing
     - 26
     - 0
     - 692
     - 718

Four fifths of what is left are Metal4 shorts.
We first suspected signal wires on Metal4 over the banks, whose supply stripes are on Metal4.
A global route with a Metal4 obstruction over every macro, run from the same clock tree database, changed Metal4's resources by only 38 tracks and gave the same overflow of 6,890, so the global router already kept Metal4 off the banks.
The router was stopped before it wrote its DRC report, so we repeated its first two passes from the same global route with a report after each pass (20,018 violations listed after the second pass, 2,241 of them Metal4 shorts).
Binned by 200 um squares, the Metal4 shorts lie in both bank columns between y = 800 and 1,200 um, at the lower pair of banks and their channel, and almost none at the upper pair.
2,019 of the 2,241 name VDD or VSS, so signal wires run into the SRAMs' Metal4 supply stripes or the macro grid's vias where the lower banks meet their channel and the south band.
That is the next thing to change, at the macro grid or with routing keep-outs along those edges, judged again at global routing and the first detailed passes.
The wire length was 7.05 m with 768,631 vias. No GDS was written and the sign-off run was not started.

Not checked
-----------

Nothing after detailed routing has been checked: no extraction, no sign-off timing, no antenna, DRC or LVS run.
