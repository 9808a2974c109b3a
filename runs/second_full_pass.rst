Second full pass: 150 um channels
=================================

``make gds`` took the netlist of the frozen RTL (commit c31a817, 65,225 cells without buffers and ties) from synthesis to a GDS with the flow of commit 8f62f64 (the later split of flow/route_setup.tcl out of the two global-route stages changes no command), and ``signoff run signoff/xeng.toml --record`` judged it whole, in both modes (``func``, ``shift``) at the slow, typical and fast corners.
Floorplan to the clock tree ran on six threads, global routing on eight and detailed routing on twelve.
The detailed router was bounded for this pass: ``DRT_END_ITER=16`` and ``DRT_ANTENNA_END_ITER=8``, because from its fourteenth pass on the count no longer fell (553, 553, 538, 538, 538).
What changed since the first full pass (runs/first_full_pass.rst), and why, is in runs/channels.rst: the channel cells stand on their sites, the channels are 150 um tall, and slew, capacitance and hold are repaired on global-route parasitics before a second whole global route.

.. image:: route_second_pass.png
   :width: 600

The picture is made by flow/picture.py from the routed DEF.

Floorplan
---------

The core and die are those of the first pass (core 2312.16 x 1651.86 um, die 2332.32 x 1674.54 um, utilization 50.00%).
Each bank column now spans y 790.02 to 1660.31 um: bank 0 (MX) 790.02 to 926.99, channel, bank 1 (R0) 1077.30 to 1214.27, bank 2 (MX) 1236.06 to 1373.03, channel, bank 3 (R0) 1523.34 to 1660.31, and the same for banks 4 to 7 on the east edge.
The south band below the columns is about 770 um tall and the spine between them 886 um wide.
The floorplan and scan-chain check passes on the stitched database (make check-floorplan).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - detailed placement
     - 691 mouth buffers on 675 nets; largest legalizer move 473 um; no timing report was written at this stage in this pass
   * - clock tree and repair
     - 294 hold buffers; setup WNS -0.086 ns (slow), hold +0.048 ns (fast); sink arrivals 1.530 to 2.376 ns (placement parasitics)
   * - first global route
     - overflow 654; 9.40 m; setup WNS -0.629 ns, hold -0.415 ns (fast), 237 slew and 3 capacitance misses
   * - repair on its parasitics
     - 67 buffers on 68 nets and 28 resized for slew and capacitance; hold from -0.556 ns at 407 endpoints to +0.050 ns (6 buffers, 4 resized)
   * - second global route
     - overflow 645 (Metal2 97, Metal3 29, Metal4 313, Metal5 206), 505 of it in tiles of no capacity, from 27 nets over banks 0 and 4; 9.54 m; setup WNS -0.463 ns, hold -0.259 ns (fast), 134 slew and 2 capacitance misses
   * - detailed routing
     - violations after each pass: 40,202, 10,087, 9,517, 950, 618, 606, 585, 577, 567, 562, 556, 556, 553, 553, 538, 538, 538
   * - antenna repair
     - first round: 431 nets over the ratio, 572 diodes, then 11,695, 1,891, 1,641, 986, 972, 967, 956, 955, 949; second round: 14 nets, 27 diodes, then 2,107 down to 1,354; third round: 1 net, 1 diode, then 1,828 down to 1,754; no net over the ratio at the end
   * - fill and GDS
     - 400,801 filler cells; the GDS streams with the kit's cell and SRAM layouts

The 538 violations left before antenna repair are 483 Metal4 shorts, 22 Metal4 and 26 Metal5 spacing and 7 Metal5 shorts; 516 of them name VDD or VSS (build/flow/reports/route/drc.rpt).
They lie over bank 0 (x 100 to 700 um, y 800 to 1000 um) and at the mouth of channel_4_5 (x 1,700 um, y 800 to 1,200 um), on the 27 nets that global routing left over the banks: write data and write enables of banks 0, 1, 4 and 5, hold and repair buffers' nets, and four clock nets that feed SRAM clock buffers and a channel's clock buffer.
Their causes are in runs/channels.rst.

Sign-off
--------

The detailed router ended with 1,754 violations by its own count; the antenna rounds raised it from 538, since each round's few passes leave the diodes' neighbourhoods unsettled.
The sign-off's routing check, which reads the wires itself, finds 430.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, design, bench, size, structure, crossings, placement, coverage, grid, parasitics, corners, macros, exceptions, constrained, clocks, sdc, goals
     - pass
     - coverage 100% of lines, 99.3% of branches; fill time 2,269 cycles (at most 2,360)
   * - equiv, rtl, gatesim
     - pass
     - the final netlist is proved equal to the synthesized one and matches the RTL, with scan held off; the bench passes on both netlists from three random starts and from all ones
   * - power
     - pass
     - 109.3 mW on the ``workload`` run at the typical corner with the final netlist's parasitics, 33.7 mW of it in the clock network and 10.5 mW in the macros
   * - ir
     - pass
     - static drop 0.095% on VDD (1.14 mV) and 0.075% on VSS (0.90 mV), against 3%, fed from the TopMetal1 pins
   * - antenna
     - pass
     -
   * - slack
     - open
     - setup WNS -0.303 ns at the slow corner, 40 of 20,249 endpoints; hold -0.231 ns fast (146 endpoints), -0.140 ns typical (38), -0.076 ns slow (1, bank 2 A_DIN[0]); removal -0.024 ns fast (3 endpoints)
   * - electrical
     - open
     - 1,125 pins over the slew limit at the slow corner, 3 over capacitance, 7 over fanout (the root buffers of the axil_clk and channel trees drive 16)
   * - routing
     - open
     - 426 Metal4 shorts, 2 Metal5 shorts and 2 Metal5 spacing over banks 0 and 4; 36 shorts; no open net
   * - lvs
     - open
     - 1 short joining VDD, VSS and bank_write_data[0]
   * - drc
     - open
     - 1 marker of M5.b over bank 4; the kit's extra rules were left out (decks.extra_rules = false)
   * - mutants
     - open
     - 25 of 30, as before
   * - levels, faults, frozen, rebuilt
     - not applicable
     - no hardened block, no planted fault, nothing frozen, no rebuilt view
   * - record
     - written
     - 14 figures to runs/signoff.csv

Worst paths of the sign-off run, cut from build/signoff/xeng/timing/func/slow_1p08V_125C/setup.rpt and fast_1p32V_m40C/hold.rpt (the violated paths among the listed ones, slack in ns; the reports list the worst paths of each group only):

.. code-block:: text

   setup, slow corner
     -0.3029  u_slots.g_generator[2].bank_a_q[2]$_DFF_P_ -> u_resolver.g_queue[4].write_count[0]$_DFF_PN0_
     -0.2978  u_slots.g_generator[2].bank_a_q[2]$_DFF_P_ -> u_resolver.g_queue[4].write_count[2]$_DFF_PN0_
     -0.2617  u_slots.offer_valid[3]$_DFF_PN0_ -> u_slots.g_slot[0].u_step_gate.u_cell
     -0.2600  u_slots.offer_valid[3]$_DFF_PN0_ -> u_slots.g_slot[8].u_step_gate.u_cell
     -0.2457  u_slots.offer_valid[3]$_DFF_PN0_ -> u_slots.g_slot[4].u_step_gate.u_cell
   hold, fast corner
     -0.2313  u_ingest.stage_data[95]$_DFF_P_ -> u_ingest.bank_write_data[159]$_DFF_P_
     -0.2289  u_ingest.stage_data[83]$_DFF_P_ -> u_ingest.bank_write_data[51]$_DFF_P_
     -0.2278  u_resolver.g_queue[7].head_phase[1]$_DFFE_PN0P_ -> u_resolver.issue_tag[57]$_DFF_P_
     -0.2267  u_ingest.stage_data[119]$_DFF_P_ -> u_ingest.bank_write_data[23]$_DFF_P_
     -0.2250  u_ingest.stage_data[124]$_DFF_P_ -> u_ingest.bank_write_data[60]$_DFF_P_
     -0.0238  u_core_reset.reset_stage[1]$_DFF_PN0_ -> u_gather.g_lane[1].written[2]$_DFFE_PN0P_ (removal)

The whole run took 18 minutes on ten jobs.
The first run of it gave SIGNOFF FAIL only because the pending rows of equiv, rtl, gatesim, power, ir and antenna no longer had anything to cover.
With those rows gone the run was repeated on the same database, with the same figures: SIGNOFF OPEN, 23 checks passed, open mutants, routing, drc, lvs, slack and electrical, each with its row in signoff/pending.

Own checks on the final database
--------------------------------

* Floorplan and scan chains (make check-floorplan): all checks pass.
* Four-state reset (make check-reset-x): passes on the RTL and fails on the patched copy.
* Scan shift (make check-scan on build/flow/final.odb): passes through all eight chains and fails on both bad databases.
* Clock insertion and skew (make check-clock-tree with the sign-off's slow SPEF): fails on the real tree, core_clk 2.089 to 3.039 ns (skew 0.951 ns) over 9,729 sinks with the 17 SRAM clock pins, axil_clk 2.138 to 2.179 ns; fails on the bad input and names the late SRAM pin.

Next
----

* Insert the mouth buffers before global placement and keep cells that only pass over a bank out of the fences, so that no net is left over a bank (runs/channels.rst); then run the detailed router to its end before antenna repair.
* Repair slew and hold on the routed database as a scripted round, at the typical corner too.
* Balance the clock tree: the gather registers come last and the channel and gated branches are not balanced against the rest.
