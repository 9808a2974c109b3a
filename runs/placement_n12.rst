Placement at N = 12
===================

``make place`` took the N = 12 netlist through the floorplan, macro and pin placement, scan flop swap, power grid, global placement, scan stitching and detailed placement with repair at both corners.
Timing is at the slow corner with ideal clocks and placement parasitics, 5% derates and 3% setup uncertainty, so every figure here is an estimate of what the routed design will show.
The figures of the last row come from the database of commit b05043f (RTL of c31a817).

.. image:: place_7p58.png
   :width: 600

Runs
----

.. list-table::
   :header-rows: 1

   * - RTL
     - global placement
     - setup WNS after repair (ns)
     - setup WNS, reported again (ns)
     - worst endpoints
   * - ab9f05d
     - not timing-driven
     - -0.894
     - -1.021
     - generator bank registers, pairing-entry free list, dump pick, ingest data
   * - c31a817
     - not timing-driven
     - -1.426
     - -2.169
     - resolver room, pairing-entry free list, generator offer
   * - c31a817
     - timing-driven (b05043f)
     - +0.004
     - -0.017
     - resolver write stage (issue address, queue entries), pairing-entry free list

The second column of figures is the timing stage's own report, which estimates the parasitics afresh after detailed placement.

Without timing-driven placement the slot table, the generators and the resolver lay up to a millimetre apart: the slot table's median y was 380 um and the resolver's 1,416 um.
Two loops cross between them in one cycle, the accept from the offer registers back to the generators and their pairing-entry free list, and the room from the offer registers to the queues.
Each path carried about 1.1 ns of wire buffers and up to 0.8 ns of fan-out buffers on top of 3 ns of logic, and repair could not recover it.
Timing-driven global placement took 13.5 minutes instead of 3, grew the cells it placed by 18% for its own estimate of routability, and then left only 476 endpoints for repair, which it cleared in two minutes.
Earlier, its virtual repair had stalled while the flow held ``scan_en`` by case analysis, and the flow now leaves ``scan_en`` free.

The RTL changes of this round, judged at each placement, were:

* the accept counts refused offers too, so the four checks are side by side (runs/cycle_model.rst),
* the queue write stage ranks its reads side by side, and each queue counts its stored reads instead of its occupancy, so the accept reaches only the write stage and the generators,
* the lane registers its eight products, sums the pair in the next stage and keeps each accumulator as two 12-bit halves with a carry,
* the pairing buffer and the dump pick their next entry as the lowest set bit of a mask,
* each slot keeps the next word's banks one-hot and turns them one bank a step, so the generator no longer adds and decodes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 7.58 ns
     - 7.27 ns
   * - setup WNS (slow)
     - -0.017 ns
     - -0.317 ns
   * - setup TNS (slow)
     - -0.078 ns
     - -17.901 ns
   * - hold WNS (fast, ideal clocks, before hold repair)
     - -0.258 ns
     - -0.258 ns
   * - placed cells (repair buffers, inverters, clock gates, flops, other logic)
     - 91,932 (15,645, 4,839, 234, 9,786, 61,419), with the 9 macros
     -
   * - cell and macro area
     - 2,183,378 um2, 57% of the core
     -
   * - placer's routing overflow
     - 17.2% of tiles (global placement's own estimate)
     -

The specification allows a placed WNS of -0.38 ns at 7.58 ns, which this placement meets.

At 7.27 ns the ECO would be limited by two paths, each about 24 gates from a register:

* ``u_resolver.written_valid`` through the write stage's rank to the queue entries and the issue register (-0.317 ns), which ends in two AND-OR levels over eight reads,
* the offer registers through the accept to the generators' pairing-entry free list (-0.289 ns).

Both are logic, not wire, so sizing alone may not recover them. They are the first candidates for RTL work before the freeze.

A further RTL variant registered the accepted offers already in rotation order, with a valid bit for every queue and read, so that the write stage ranks its reads in a fixed order (not committed).
Its logic-only timing after synthesis was better in the write stage, and its placement gave -0.164 ns at 7.58 ns and -0.465 ns, TNS -6.3 ns, at 7.27 ns, the worst endpoint now being the registered valid bit behind the accept.
The worst slack was worse and the total better than the committed RTL's, so we kept the committed RTL and left the variant for the work before the freeze.

Not checked
-----------

Hold is shown with ideal clocks and before any hold repair. The placer's routing overflow of 17% says that the spine between the bank columns is crowded, and only global routing will show whether it routes.
