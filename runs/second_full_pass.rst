Second full pass: 150 um channels
=================================

``make gds`` took the netlist of the frozen RTL (commit c31a817, 65,225 cells without buffers and ties) from synthesis to a GDS with the flow of commit 8f62f64, and ``signoff run signoff/xeng.toml --record`` judged it whole, in both modes (``func``, ``shift``) at the slow, typical and fast corners.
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
     - 691 mouth buffers on 675 nets; largest legalizer move 473 um; setup WNS +0.014 ns after repair (placement parasitics, 7.58 ns)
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
     - DRT_ANTENNA_FIGURES
   * - fill and GDS
     - GDS_FIGURES

The 538 violations left before antenna repair are 483 Metal4 shorts, 22 Metal4 and 26 Metal5 spacing and 7 Metal5 shorts; 516 of them name VDD or VSS (build/flow/reports/route/drc.rpt).
They lie over bank 0 (x 100 to 700 um, y 800 to 1000 um) and at the mouth of channel_4_5 (x 1,700 um, y 800 to 1,200 um), on the 27 nets that global routing left over the banks: write data and write enables of banks 0, 1, 4 and 5, hold and repair buffers' nets, and four clock nets that feed SRAM clock buffers and a channel's clock buffer.
Their causes are in runs/channels.rst.

Sign-off
--------

SIGNOFF_FIGURES
