Channel fences, mouth buffers and the designed clock tree
==========================================================

The first detailed route (runs/route_n12.rst) stalled on Metal4 shorts at the lower banks.
This record follows that finding to its cause and gives the runs that changed the flow.
All runs are on the netlist synthesized from the RTL of commit 1ac8faf with the constraints of 9b1387c (65,225 cells, buffers and ties aside), on eight threads.
Timing before extraction is an estimate: placement and the tree stage use placement parasitics, global routing its own.

Cause of the shorts
-------------------

Every 2P bank blocks Metal1 to Metal3 over its whole outline, and its own supply stripes and obstructions cover 94% of Metal4 across it, leaving gaps of at most 0.26 um (read from the macro's LEF).
Metal5 runs east-west. A bank is therefore a wall for every north-south wire, 137 um deep and 703 um wide.

Binning the congestion report of the second global route by 50 um rows put nearly all overflow in tiles of no capacity over the bodies of the lower banks (banks 0 and 4, and 1 and 5), not at their pin edges, and 1,449 of the 1,577 entries over bank 4 were vertical.
Listing the nets whose global-route guides on Metal2 to Metal4 run more than 8 um inside a macro gave 347 nets, 122 of them over bank 4 alone.
Their pins were in a lower channel and in the band below the bank column: gather input registers, fan-out buffers of the placer's repair and ingest cells that global placement had put into the lower channels, whose other pins were in the south band.
The placer's wire model does not see the wall, so it put them there.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - global placement with the placer's own exclusive regions
     - each channel an exclusive region of its pair's cells
     - stopped with GPL-0305: the placer counted every macro halo (70,555 um2) as fixed area inside each 57,822 um2 channel, a free area below zero
   * - the same with the halos lifted
     - halos removed during global placement
     - did not converge: the overflow cycled between 0.73 and 0.99 for over 2,400 iterations, timing-driven or not, and the runs were stopped
   * - pre-placed channels
     - each pair's cells placed in its channel by script, held under a placement blockage during global placement, then bound to an exclusive region for the detailed placer
     - converged in about 10 minutes; placed WNS -0.506 ns at 7.58 ns, most endpoints on scan enable paths
   * - scan enable budget
     - the flow's input delay on ``scan_en`` from half a period to zero (it is held at 0 in the func mode and timed in the shift mode)
     - placed WNS -0.034 ns, TNS -0.111 ns at 7.58 ns; -0.335 ns, TNS -11.1 ns at 7.27 ns
   * - global route with fences
     - as above, clock tree of the first version
     - overflow 4,852, of which 4,381 in tiles of no capacity, now in the east column; 193 nets still crossed a bank: scan enable and scan chain nets, the write address that all eight banks share, and gather input registers placed below bank 4
   * - mouth buffers, first version
     - a buffer at the spine end of the channel on every net that leaves it
     - 2,615 buffers, of which about 2,270 were wrong: the script counted the pair's own macros as outside, so tie cells and the SRAM read data went out through the mouth and back. Global routing ran over 30 minutes and was stopped.
   * - mouth buffers
     - the pair's macros count as inside their channel
     - 713 buffers on 694 nets
   * - mouth buffers outside the channels (scratch run, not taken)
     - the same buffers 15 um outside each channel in the spine
     - overflow 6,092, worse than with the buffers inside

Clock tree
----------

flow/cts.tcl builds the tree in these steps, each a response to a figure of the first tree (runs/route_n12.rst):

* The 17 SRAM clock pins leave the clock net before the tree is built, since the builder put them and the 234 clock gates on a macro tree of their own.
* A trunk of four sg13g2_buf_16, one every 400 um or less, runs north from the clock pin and then east to the sinks' centre (about 1,390 um from the pin). The builder works below its last buffer.
* Each channel's registers hang on an sg13g2_buf_16 at the channel's mouth, and the builder makes a tree below it inside the channel.
* The tree's buffers stand 400 um apart. At 150 um the register tree was sixteen sg13g2_buf_16 deep below the tap, and its sinks reached 3.35 ns.
* Each SRAM clock pin then gets its own buffer, of the leaf's kind and fed from the net that feeds the leaf buffer of the nearest register wired to that port, so that the macro is clocked no later than its registers.
* axil_clk gets sg13g2_buf_4 at its root until its registers' mean arrival meets core_clk's at the slow corner (13 buffers; 2.091 ns against 2.117 ns).
* The SDC is read again with propagated clocks, and setup and hold are repaired (349 hold buffers).

scripts/check_clock_tree.tcl measures insertion and skew at the slow corner over all 9,729 core_clk sinks (17 of them SRAM clock pins) and the 74 axil_clk sinks.
On the tree database with placement parasitics (the platform's clock wire estimate of 2.49 ohm and 0.145 fF per um) it gives:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival, earliest to latest (ns)
   * - core_clk registers on the tree
     - 3,628
     - 2.091 to 2.724
   * - core_clk registers behind clock gates
     - 6,084
     - 2.265 to 2.874
   * - SRAM clock pins
     - 17
     - 2.287 to 2.681
   * - axil_clk registers
     - 74
     - 2.109 to 2.145
   * - clock gates' clock pins (not counted as sinks)
     - 234
     - 1.725 to 2.166

core_clk's insertion is 2.874 ns against 2.7 ns and its skew 0.783 ns against 0.6 ns, so the check fails, and the miss is listed.
The registers behind clock gates come about 0.2 ns after the others, because each gate and the tree below it add a stage that the ungated branches do not have.
The same check with four delay cells in front of bank 7's read clock pin fails at 4.925 ns and names that pin (``make check-clock-tree``).

Channel cells off their sites
-----------------------------

The first full pass (runs/first_full_pass.rst) still routed nets over the upper east banks.
Listing the nets in the overflow over banks 6 and 7 (115 nets) showed tie nets 200 to 600 um long, from tie cells at the channel's spine end to BIST and reset pins at the far end.
After global placement those ties had stood beside their pins; after detailed placement 547 cells of channel_6_7 (ties, read capture registers) had moved more than 50 um, out of the channel's middle to its two ends, and only 1 to 5 in each other channel.

Cause: flow/fences.tcl counted the pre-placement's sites from the channel's west edge.
The east column's edge (x 1,619.41 um) lies 0.37 um off the rows' 0.48 um site grid, so every cell of both east channels stood off its site.
With the channel's cells held FIRM, the legalizer's check named 1,272 cells off their sites, the pre-placed cells of the two east channels.
Legalizing them all at once pushed the ties that were packed at the pin rows of channel_6_7 outward; channel_4_5 came through almost unchanged.
The pre-placement now counts sites from the rows' origin.
With that change, four cells of channel_0_1 and four of channel_4_5 move more than 50 um in detailed placement and none of the upper channels, and the legalizer's largest move over the whole block is 182 um (381 um before).

Channel width
-------------

With the cells on their sites, global routing (80 um channels, the tree of flow/cts.tcl with each SRAM clock pin beside an ungated register) still ended with 5,397 overflow, 4,099 of it in tiles of no capacity, and 158 nets whose Metal2 or Metal4 guides ran more than 8 um into a bank.
Counting the guides on Metal3 and Metal5 that cross a vertical line in each channel gave up to 397 beside the mouth of channel_6_7 and 283 to 285 in the other channels, against about 243 tracks that the router grants there (82 um at 0.42 um pitch, half of Metal3 and 85% of Metal5 less the supply straps).
Each net that leaves a channel crosses every line between its pin and the mouth, and at the mouth they all meet, with the mouth buffers' nets and the channel's own wiring.
The router put what did not fit over the banks.

The channels are now 150 um tall (flow/macros.tcl), taken from the south band, which is still about 770 um tall; the core and die are unchanged.
With 150 um channels the global route after repair leaves 645 overflow (runs/second_full_pass.rst).
The 27 nets left in tiles of no capacity cross the lower banks (0 and 4) between a channel and the band below, and the detailed router turns them into Metal4 shorts against the banks' supply stripes.
Two causes were read from their pins:

* Hold buffers that the repair after the tree put over a lower bank were moved into the channel above by the fence join of flow/setup.tcl (a cell over a bank within 150 um of a fence joins it), while their drivers, repair buffers of global placement, stand in the band below the bank (for example ``place51798`` at (168, 698) um driving ``hold59593`` at (532, 932) um).
* Global placement sees the macro pins as the loads of the write data and address nets, since the mouth buffers are inserted after it, so it leaves their drivers below the lower banks rather than beside the mouths.

Both are for the next floorplan pass: insert the mouth buffers before global placement, with the channel cells, and let a cell over a bank join a fence only when its nets stay on the channel's side.
