First placement
===============

``make place`` took the first synthesis through the floorplan, macro and pin placement, scan flop swap, power grid, global placement and detailed placement with repair at both corners.
Timing is at the slow corner with ideal clocks and placement parasitics, 5% derates and 3% setup uncertainty.

.. image:: place_7p58.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 7.58 ns
     - 7.27 ns
   * - setup WNS (slow)
     - -4.698 ns
     - -4.999 ns
   * - setup TNS (slow)
     - -8,846.9 ns
     - -10,644.7 ns
   * - hold WNS (fast, ideal clocks)
     - -0.204 ns
     - -0.204 ns
   * - utilization (cells and macros over the core)
     - 57%
     - 57%
   * - placed cells (buffers, ties)
     - 112,560 (17,272, 11,141)
     -
   * - cell area
     - 1,542,957 um2
     -

Run times at four threads: floorplan to power grid 1 min, global placement 3 min, detailed placement with repair 40 min (repair_design alone about 20 min), 44 min in all after an 8.5 min synthesis.
The placer's congestion estimate ended at 1.136 with 15.8% of its tiles overflowed, so this density is not expected to route.

Worst paths
-----------

The worst paths lie in the RTL's logic, not in wires. Each line is the worst endpoint of one unit after repair.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - logic depth before repair
   * - ``u_gather.input_role[*]``
     - ``u_gather.g_lane[*].g_entry[*].g_half[*].word_q[*]``
     - -4.698
     - 9 gates, 18 buffers of fanout
   * - ``g_lane[*].u_lane.product_slot[*]``
     - ``g_lane[*].u_lane.g_slot[*].real_q[*]``, ``imag_q[*]``
     - -4.236
     - 31 to 33 gates
   * - ``u_slots.g_generator[*].auto_q``
     - ``u_slots.entry_free[*]``, ``reserve_valid``, ``offer_valid``
     - -2.816
     - 39 gates
   * - ``u_slots.g_generator[*].auto_q``
     - ``u_resolver.g_queue[*].g_entry[*].stored[*]``, ``tail``, ``occupancy``, ``room_one``
     - -2.787
     - 40 to 43 gates
   * - ``u_slots.slot_busy[*]``
     - ``u_list.entry_index[*]``
     - -0.405
     -
   * - ``u_dump.pick_slot[*]``
     - ``u_dump.m_axis_tdata[*]``
     - -0.033
     -

Before timing repair the generator-to-queue path was the worst at -8.969 ns, with 43 gates (nand2, nor2, nand3, inv) and 11 buffers between the offer register and the queue entry.
The SRAM read paths (``B_DOUT`` to the capture flops) keep 1.19 ns, and ingest, registers and AXI4-Lite keep over 1.1 ns.

Failures and open items
-----------------------

* Global placement in timing-driven mode stalled in its virtual repair_design for over 15 minutes without progress and was stopped. The flow now places without it and repairs afterwards.
* ``scan_en`` is not buffered. Under case analysis repair_design leaves the net alone, so its 9,904 loads show a slew of 139 ns in the electrical report (10,851 slew violations in all). It needs a buffer tree of its own before the clock tree.
* repair_timing was limited to the worst 20% of endpoints and five passes, and ended with 5,723 failing endpoints.
* Hold is with ideal clocks only, and nothing is routed. Clock tree, routing and sign-off were not run.
