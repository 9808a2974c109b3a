XENG integration notes
======================

These notes are for the chip top that places four XENG blocks, one per sub-band.
Each block is one flat level, ``xeng``, 2332.32 x 1674.54 um, with nine kit SRAMs inside.
Two revisions are delivered from the same pins and outline: the base at 132 MHz, for the prototype boards, and the ECO revision at 137.5 MHz.
``make views`` builds the hand-off views of both from their routed databases (see Views below).
Neither revision is signed off, which takes one ``make signoff`` from a clean checkout with SIGNOFF PASS at both levels and the own checks passing.
The RTL changed at 82b62ba (reset assertion and the AXI4-Lite crossing, runs/reset_crossing.rst), and its layout is not yet built, so every layout figure in these notes is of the RTL of c31a817.
On that RTL the base's sign-off run gave SIGNOFF PASS on the database of the final pass (runs/final_pass.rst) and the ECO revision's gave SIGNOFF PASS after three rounds of the present flow/eco_round.tcl (runs/eco_estimate.rst), and the own clock check failed on both.
Release 1.0, commit 3a82cc7, delivered both revisions with neither signed off (runs/release_1_0.rst).
The last recorded ``make views`` run built the views of release 1.0's databases (runs/post_route_fourth_pass.rst, Views); no views run is recorded on the later databases or on the present RTL.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge, layer
     - position (um)
     - base
     - ECO revision
   * - ``core_clk``
     - south, Metal2
     - x 247.20
     - 7.58 ns (132 MHz)
     - 7.27 ns (137.5 MHz)
   * - ``axil_clk``
     - south, Metal2
     - x 284.64
     - 15.16 ns
     - 14.54 ns

* The chip's clock buffer must stand off the southwest corner and drive both pins from there, with equal delay to each pin.
  The block's trunk starts at the ``core_clk`` pin, so a long chip-level wire along the south edge adds to the block's own insertion.
* ``axil_clk`` must be ``core_clk`` divided by two outside the block, with its rising edges aligned to those of ``core_clk``.
  Paths between the two clocks are timed as single-cycle paths, and the block's ``axil_clk`` tree is balanced to ``core_clk`` at the crossing registers, so the two pins must be driven with the same latency.
* In the shift mode both clock pins run at 25 MHz.

The block's insertion delay, measured from each clock pin on the extracted slow-corner SPEF of the sign-off run over every register and SRAM clock pin (``make check-clock-tree``), is for the chip's tree to balance against:

.. list-table::
   :header-rows: 1

   * - clock
     - base, slow corner
     - ECO revision
   * - ``core_clk``, 9,729 sinks with 17 SRAM clock pins
     - 2.306 to 2.989 ns, skew 0.682 ns
     - 2.305 to 2.989 ns, skew 0.684 ns
   * - ``axil_clk``, 74 sinks
     - 2.533 to 2.562 ns, skew 0.030 ns
     - 2.533 to 2.562 ns, skew 0.030 ns

The base figures come from the base's final database and the SPEF of its recorded sign-off run, the ECO figures from the database after three ECO rounds and the SPEF of its sign-off run (runs/final_pass.rst, runs/eco_estimate.rst).
The base's sign-off gives mean arrivals of 2.39 ns (``core_clk``) and 2.428 ns (``axil_clk``) at the slow corner, counted over the port registers.
The base's final pass put small buffers in front of the clock pins of 9 cells that missed setup, among them the step clock gates of ``g_slot[7]``, ``[3]``, ``[9]`` and ``[11]`` (runs/final_pass.rst). The ECO rounds keep the tree's topology but resize some of its buffers for setup, so some registers see the clock later than in the base.

The specification's limits are 2.7 ns of insertion and 0.6 ns of skew.

Resets
------

* ``core_rst_n`` and ``axil_rst_n`` are active low and may be asserted at any time.
  Each must be held low for at least four ``core_clk`` cycles.
  Each is released inside the block through its own two-stage synchronizer.
* ``core_rst_n`` is the ARESETn of both AXI4-Stream ports.
  The integrator's m_axis slave must share it, because a core reset drops TVALID without a handshake.
  A fill cut by a core reset ends without TLAST, and the fill sequence number restarts at 0.
* The channelizer may keep streaming through a core reset.
  After the reset the block drops beats through the next TLAST and counts the fill in DROPPED_FILLS.
* A core reset alone empties the datapath and returns the registers to their reset values, but keeps the baseline list.
  The AXI4-Lite READY outputs are low from the assertion until the release, and an access that the core had not answered is answered with SLVERR and read data 0.
* An ``axil_rst_n`` alone clears only the AXI4-Lite slave, and a response in flight is dropped.
  An access that the slave accepted before the assertion completes in the core, none is accepted during the reset, and neither gets a response (doc/interface.rst, Resets, also for an assertion that meets the accepting edge).

Ports and timing budgets
------------------------

Port budgets count from the mean clock arrival at the block's registers.
Both revisions keep the same fractions of their own period, so only the nanoseconds change.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - delay outside the block
     - base (ns)
     - ECO revision (ns)
   * - ``s_axis_*`` (channelizer)
     - west, south band
     - 45% of the ``core_clk`` period
     - 3.411
     - 3.272
   * - ``m_axis_*`` (integrator)
     - east, south band
     - 50% of the ``core_clk`` period
     - 3.790
     - 3.635
   * - ``s_axil_*``
     - south, from the southwest corner
     - 40% of the ``axil_clk`` period
     - 6.064
     - 5.816
   * - ``scan_in``, ``scan_out`` in the functional mode
     - south, east of the clocks
     - 50% of the chain's clock period
     - 3.790 or 7.580
     - 3.635 or 7.270

Every port is timed with an ``sg13g2_buf_4`` driver and a 10 fF load, and hold with no delay outside.
``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` are not registered inside the block, so their paths end at the output stages behind the pins.
Every other input goes through one buffer next to its pin to a register, and every output leaves a register through one buffer.

Power
-----

* VDD and VSS enter on TopMetal1 vertical straps, which are the block's supply pins.
  TopMetal2 is left free for the chip's grid, which must reach the TopMetal1 straps from above.
* Signals use Metal1 to Metal5, and the LEF abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip can route over the block on TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - run
   * - power on the workload bench, typical corner
     - base 107.8 mW, ECO revision 112.0 mW; estimates from zero-delay activity
     - sign-off power checks of both levels, runs/final_pass.rst
   * - static IR drop inside the block
     - base 0.102% (1.22 mV), ECO revision 0.106% (1.27 mV), of the 3% per rail
     - sign-off ir checks of both levels, runs/final_pass.rst

The block's share is measured from its own TopMetal1 pins.
The chip's own grid drop adds to it, so the chip grid must keep its part within what remains of the 3% per rail.

Test
----

* Full scan with eight chains: ``scan_in[c]`` to ``scan_out[c]``, chains 0 to 6 on ``core_clk`` and chain 7 on ``axil_clk``.
* ``scan_en`` high shifts and also enables every clock gate.
  ``scan_mode`` high makes the reset pins drive the flops' resets directly.
  Both must be 0 in functional mode.
* The SRAMs are not scanned and their BIST ports are tied off inside the block.

Views
-----

``make views`` writes into ``build/views/base`` and ``build/views/eco``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``build/flow/final.gds``, ``build/flow/eco.gds``
     - KLayout from the routed DEF
   * - LEF abstract
     - ``xeng.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty, slow, typical and fast
     - ``xeng_slow.lib``, ``xeng_typ.lib``, ``xeng_fast.lib``
     - ``write_timing_model``, one OpenROAD session per corner
   * - netlist
     - ``xeng.v``
     - ``write_verilog`` without fill cells
   * - SPEF, one per corner
     - ``xeng_slow.spef``, ``xeng_typ.spef``, ``xeng_fast.spef``
     - the kit's extraction rules, capacitance scaled by 1.12 and 0.88 at the slow and fast corners as in sign-off
   * - SDC as signed off
     - ``xeng.sdc``
     - the functional constraints at the revision's period, with propagated clocks
   * - pin order
     - ``pin_order.csv``
     - ``scripts/pin_order.py`` from the LEF: edge, order along it, layer and position of each pin

Each Liberty model is written in a session with only its own corner loaded, because with all three loaded the fast model's clock-to-output arcs came out as slow as the slow corner's, which would hide hold misses at the top.
The clock pins' driving cell is left out of the models, so that the chip's tree is not counted twice.
``scripts/check_views.py`` compares, for each revision, the pins of the LEF and of the three Liberty models (names with bus bits expanded, directions, supply pins), the Liberty area against the LEF size, and the pin order against the LEF's pin shapes, and ``make views`` checks that both revisions give the same pin order.
It does not compare timing values.

The Liberty models are for placing and closing the chip's paths to the block, not for sign-off.
Their clock-to-output arcs came out earlier than a timing report of the same path in the block (2.740 ns against 2.793 to 3.145 ns on ``m_axis_tlast`` at the slow corner, older routed database), and they have no arcs for ``scan_en``, ``scan_mode``, the constant outputs or ``s_axil_wstrb``, since the functional mode holds or leaves them.

Open items
----------

Neither revision is signed off, and the present RTL has no layout yet. The figures below are of the RTL of c31a817. signoff/pending lists every open item with its figure, and these matter at the top:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, base at 7.58 ns
     - met: +0.035 ns at the slow corner (sign-off)
   * - setup, ECO revision at 7.27 ns
     - met: +0.031 ns at the slow corner after three ECO rounds (sign-off, runs/eco_estimate.rst)
   * - hold
     - met at every corner in both revisions (+0.035 ns base, +0.050 ns ECO revision, fast corner)
   * - slew and capacitance
     - within every limit in both revisions; the worst SRAM output at 62.87 fF of its 64 fF
   * - clock insertion and skew
     - ``core_clk`` 2.989 ns in both revisions against 2.7 ns; skew 0.682 ns (0.684 ns in the ECO revision) against 0.6 ns; ``axil_clk`` within both limits
