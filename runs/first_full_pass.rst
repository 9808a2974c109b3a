First full pass to GDS and sign-off
===================================

``make route`` and ``make gds`` took the netlist of the frozen RTL (commit c31a817, 65,225 cells without buffers and ties) from synthesis to a GDS with the flow of commit 4bbd2ac, and ``signoff run signoff/xeng.toml --record`` judged it whole, in both modes (``func``, ``shift``) at the slow, typical and fast corners.
The routing stage was bounded for this pass: ``DRT_END_ITER=8`` and ``DRT_ANTENNA_END_ITER=3``, on twelve threads (the earlier stages on eight).
The channel fences, mouth buffers and clock tree of this flow are described in runs/channels.rst.

.. image:: route_first_pass.png
   :width: 600

Outline
-------

Synthesis gives 1,111,492 um2 of standard cells and the nine macros 798,260 um2. At the starting utilization of 50% and 1.4:1 (flow/floorplan.tcl) the core is 2312.16 x 1651.86 um and the die 2332.32 x 1674.54 um, 3,905,563 um2.
That is the outline to lock as a goal for the frozen RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - detailed placement
     - 92,085 instances, 2,183,313 um2 with macros (57%); setup WNS -0.034 ns, TNS -0.111 ns at 7.58 ns; -0.335 ns, TNS -11.1 ns at 7.27 ns (placement parasitics)
   * - clock tree and repair
     - 349 hold buffers; setup WNS -0.105 ns (slow), hold +0.008 ns (fast), placement parasitics
   * - global routing
     - overflow 4,857 (Metal2 856, Metal3 779, Metal4 1,813, Metal5 1,409), 83% of it in tiles of no capacity over the banks; 9.91 m; estimated setup WNS -0.608 ns, hold -0.449 ns
   * - detailed routing
     - violations after each pass: 51,287, 15,253, 13,928, 4,661, 4,139, 4,040, 3,889, 3,792, 3,764
   * - antenna repair
     - 245 nets over the ratio; 329 diodes; three more passes: 15,369, 8,049, 7,782, and 7,255 at the end; 12 antenna nets left
   * - fill and GDS
     - 403,279 filler cells; 7.50 m of wire, 812,496 vias; the GDS streams with the kit's cell and SRAM layouts

Violations of the detailed router at the end, by kind and layer: 5,951 Metal4 shorts, 387 Metal5 shorts, 476 Metal5 and 417 Metal4 spacing, 12 Metal3 and 5 Metal2 shorts (build/flow/reports/route/drc_after_antennas.rpt).
Before antenna repair there were 3,764, of which 3,075 Metal4 shorts; 2,018 of the shorts named VSS and 1,338 VDD.
They lie at the east banks (x 1,600 to 2,300 um, y 1,200 to 1,600 um) and, fewer, at the west banks: read data and mouth nets that run from one channel over a bank, where Metal4 holds only the macro's own supply stripes.

Sign-off
--------

The run had not ended when this record was written: after 70 minutes the kit's DRC decks were still running, so drc, goals, faults and record have no verdict yet, no verdict line was printed and runs/signoff.csv was not written. Every check that had failed by then is listed in signoff/pending with its figure and cause.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, design, bench, size, coverage, placement, parasitics, corners, grid, constrained, exceptions, clocks, macros
     - pass
     - coverage 100% of lines, 99.3% of branches
   * - slack
     - open
     - setup WNS -0.539 ns at the slow corner (resolver issue address, 35 endpoints), hold -0.213 ns slow and -0.267 ns typical, ``scan_out[0]`` output hold -0.058 ns typical
   * - equiv, rtl, gatesim, power, ir
     - fail or error
     - bank 0's read clock pin was hung on a gated leaf by flow/cts.tcl, so bank 0 reads wrong data in the final netlist; the bench passes on the synthesized netlist from all starts
   * - routing, lvs
     - fail
     - the router's violations: 3,052 Metal4 shorts among the routing check's items, 12 shorts between nets in LVS
   * - drc, goals, faults, record
     - not finished
     - the DRC decks were still running after 70 minutes
   * - antenna
     - fail
     - 12 nets, worst ratio 339.55 against 200
   * - electrical
     - fail
     - 1,245 pins over the slew limit at the slow corner, 26 over capacitance, 7 over fanout (the tree's root buffers drive 16)
   * - structure, crossings, sdc
     - fail
     - configuration: constant outputs and unread strobes not listed, a second reset crossing entry that matched nothing, no functional budget for the scan ports. With the configuration of d192597, structure and crossings pass on their own.
   * - mutants
     - open
     - 25 of 30, as before

Own checks on the final database
--------------------------------

* Scan shift simulation (``make check-scan SCAN_DB=build/flow/final.odb``): passes through all eight chains, and fails on both bad databases.
* Clock insertion and skew (scripts/check_clock_tree.tcl with the sign-off run's slow-corner SPEF): core_clk 1.964 to 3.155 ns over 9,729 sinks with the 17 SRAM clock pins, skew 1.191 ns; axil_clk 2.134 to 2.163 ns. Fails both limits. The latest sinks are the read capture registers of bank 3, behind the channel's mouth buffer.
* The floorplan and scan-chain check passes on the stitched database (70 checks), and the four-state reset check on the RTL.

What this pass decides
----------------------

* The clock tree script must not hang an SRAM clock pin on a gated leaf; fixed in d192597 and tried on a scratch tree stage, where every read clock pin hangs beside its own capture registers.
* The channels of about 80 um cannot carry the nets that leave them, and the global router still takes the short way over a bank. The next floorplan must either widen the channels or turn the lower pair's pin edges toward the band below, and global routing must reach zero overflow before the detailed router starts.
* The tree's channel branches and clock gates need balancing before insertion and skew can meet 2.7 and 0.6 ns.

Not done
--------

No ECO round was run, no repair after routing, and no timing at 7.27 ns after routing.
