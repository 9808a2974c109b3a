XENG integration notes
======================

These notes are for the chip top that places four XENG blocks, one per sub-band.
Each block is one flat level, ``xeng``, 2332.32 x 1674.54 um, with nine kit SRAMs inside.
Two revisions are delivered from the same pins and outline: the base at 132 MHz, for the prototype boards, and the ECO revision at 137.5 MHz.
``make views`` builds the hand-off views of both from their routed databases (see Views below).
The RTL changed at 82b62ba (reset assertion and the AXI4-Lite crossing, runs/reset_crossing.rst), and the block was laid out again from it.
On that layout both levels give SIGNOFF PASS, also with the release bars, and every own check passes on both revisions (runs/layout_82b62ba.rst), in runs in the project's checkout; the design counts as signed off only once one ``make signoff`` from a clean checkout gives the same, and that run has not been made.
Every figure in these notes is of that layout, and ``make views`` built the views below from its two final databases (runs/layout_82b62ba.rst, Views).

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
   * - ``core_clk``, 9,731 sinks with 17 SRAM clock pins
     - 2.229 to 2.656 ns, skew 0.428 ns
     - 2.231 to 2.656 ns, skew 0.425 ns
   * - ``axil_clk``, 80 sinks
     - 2.538 to 2.566 ns, skew 0.028 ns
     - 2.538 to 2.566 ns, skew 0.028 ns

The base figures come from the base's final database and the SPEF of its recorded sign-off run, the ECO figures from the database after three ECO rounds and the SPEF of its sign-off run (runs/layout_82b62ba.rst).
The base's sign-off gives mean arrivals of 2.294 ns (``core_clk``) and 2.427 ns (``axil_clk``) at the slow corner, counted over the port registers.
The base's final pass put small buffers in front of the clock pins of 5 cells that missed setup: the step clock gates of ``g_slot[2]``, ``[6]`` and ``[10]`` and two class gates of the resolver's queue 1. The ECO rounds keep the tree's topology but may resize its buffers for setup, so some registers can see the clock later than in the base.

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
     - base 104.0 mW, ECO revision 108.1 mW; estimates from zero-delay activity
     - sign-off power checks of both levels, runs/layout_82b62ba.rst
   * - static IR drop inside the block
     - base 0.117% (1.40 mV), ECO revision 0.122% (1.46 mV), of the 3% per rail
     - sign-off ir checks of both levels, runs/layout_82b62ba.rst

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

Both levels give SIGNOFF PASS and the own checks pass on the present layout, and signoff/pending holds no row; what remains is the ``make signoff`` run from a clean checkout. These figures matter at the top:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, base at 7.58 ns
     - met: +0.034 ns at the slow corner (sign-off)
   * - setup, ECO revision at 7.27 ns
     - met: +0.044 ns at the slow corner after three ECO rounds (sign-off)
   * - hold
     - met at every corner in both revisions (+0.040 ns base, +0.050 ns ECO revision, fast corner)
   * - slew and capacitance
     - within every limit in both revisions; the worst SRAM output at 62.01 fF of its 64 fF
   * - clock insertion and skew
     - within both limits in both revisions: ``core_clk`` at most 2.656 ns against 2.7 ns, skew 0.428 ns against 0.6 ns. The margin of 44 ps comes from this placement, not from a change to the tree's flow, which missed by 0.29 ns on the previous layout (README, Open items)
