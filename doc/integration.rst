XENG integration notes
======================

These notes are for the chip top that places four XENG blocks, one per sub-band.
The block is delivered as a routed database, GDS, LEF, Liberty at the slow and fast corners, the netlist, SPEF and the SDC of each mode, with the pin order.

Clocks
------

* ``core_clk`` runs at 132 MHz in the base revision and 137.5 MHz in the ECO revision.
  The chip's clock buffer sits off the southwest corner, and the block's clock pins are on the south edge near that corner.
* ``axil_clk`` must be ``core_clk`` divided by two outside the block, with its rising edges aligned to those of ``core_clk``.
  Paths between the two clocks are timed as single-cycle paths, so the divider's output must arrive at the ``axil_clk`` pin within the skew that the block's Liberty assumes.
* In the shift mode both clock pins run at 25 MHz.

Resets
------

* ``core_rst_n`` and ``axil_rst_n`` are active low and may be asserted at any time.
  Each must be held low for at least four ``core_clk`` cycles.
* ``core_rst_n`` is the ARESETn of both AXI4-Stream ports.
  The integrator's m_axis slave must share it, because a core reset drops TVALID without a handshake.
  A fill cut by a core reset ends without TLAST, and the fill sequence number restarts at 0.
* The channelizer may keep streaming through a core reset.
  After the reset the block drops beats through the next TLAST and counts the fill in DROPPED_FILLS.

Ports and timing budgets
------------------------

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output delay outside the block
   * - ``s_axis_*`` (channelizer)
     - west, south band
     - 45% of the ``core_clk`` period
   * - ``m_axis_*`` (integrator)
     - east, south band
     - 50% of the ``core_clk`` period
   * - ``s_axil_*``
     - south, from the southwest corner
     - 40% of the ``axil_clk`` period
   * - clocks, resets
     - south, beside the AXI4-Lite pins
     -
   * - ``scan_*``
     - south, east of the clocks
     -

``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` are not registered inside the block, so their paths end at the output stages behind the pins.
Every other input goes to a register next to its pin, and every output leaves from a register.

Power
-----

* VDD and VSS enter on TopMetal1 vertical straps, which are the block's supply pins.
  TopMetal2 is left free for the chip's grid.
* The block keeps its own static IR drop within the specification's 3% per rail, measured from its TopMetal1 pins.
  The chip's share of the drop adds to the block's, so the chip grid must hold its own part so that the sum stays within the chip's budget.

Test
----

* Full scan with eight chains: ``scan_in[c]`` to ``scan_out[c]``, chains 0 to 6 on ``core_clk`` and chain 7 on ``axil_clk``.
* ``scan_en`` high shifts and also enables every clock gate.
  ``scan_mode`` high makes the reset pins drive the flops' resets directly.
  Both must be 0 in functional mode.
* The SRAMs are not scanned and their BIST ports are tied off inside the block.
