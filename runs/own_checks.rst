Scan shift and reset X checks
=============================

The sign-off command does not trace scan chains and does not run a four-state simulation, so two scripts of the project cover them.
Each was run on the design and on bad inputs from tests/cases, which it must reject.
The RTL and scripts were those of commit 58c5ac8.

Scan shift
----------

``scripts/scan_shift.py`` writes the Verilog netlist of a database (``SCAN_DB``, default ``build/flow/route.odb``) with ``scripts/scan_shift.tcl``.
It follows each chain back from ``scan_out[k]`` through buffers, delay cells and SCD pins to ``scan_in[k]``, and traces the clock pin of every flop on it to a clock port.
It then simulates shift mode in Icarus Verilog with the kit's cell models:

* ``scan_mode`` and ``scan_en`` at 1, with both resets released
* ``core_clk`` and ``axil_clk`` driven by one 40 ns tester clock
* a seeded pseudo-random bit stream into all eight ``scan_in`` pins at once, a different one for each chain, for the longest chain plus 256 cycles

A chain passes when the first known bit at its ``scan_out`` comes exactly after the chain's length in the netlist, every later bit equals the input delayed by that length, and its flops hang on ``core_clk`` (chains 0 to 6) or ``axil_clk`` (chain 7).
Every scan flop must also lie on exactly one chain.

Only the cells that can reach a ``scan_out`` in shift mode are simulated, about 24,000 of the 96,000 in the clock tree database.
D pins of scan flops and GATE pins of clock gates are left open, so they read as X.
Logic that ``scan_en`` fails to mask therefore shows as X at ``scan_out``. With ``scan_en`` tied to 0 in a copy of the testbench, all eight chains stayed X.
Each simulated flop gets a Q delay of 0.1 ns, because zero-delay kit models behind a clock tree can let a bit pass two flops on one edge in Icarus.
A run without the delay also passed on this database, so the delay was not needed here.

The routed database had not been built, so the runs used copies of ``build/flow/cts.odb`` and ``build/flow/stitch.odb``.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - time
   * - cts.odb
     - PASS, lengths 1,387, 1,387, 1,388, 1,387, 1,388, 1,387, 1,388 and 74, all 9,786 scan flops on a chain
     - 20 to 52 s
   * - stitch.odb
     - PASS, same lengths
     - 21 s
   * - ``scan_cut_chain.tcl`` on cts.odb
     - FAIL, chain 3 stays X and 687 flops are on no chain
     - 31 to 34 s
   * - ``scan_swap_scd.tcl`` on cts.odb
     - FAIL, chain 5 shifts at 1,368 but 19 flops are on no chain
     - 35 s

The cut chain, in the script's own lines::

   chain 3: length unknown (netlist 700), clock core_clk, FAIL: netlist trace stops: scan_cut has no driver; scan_out[3] never leaves X
   scan flops on no chain: 687 (\g_lane[0].u_lane.count[10]$_DFFE_PN0P_, ...), on two chains: 0
   SCAN SHIFT FAIL

The swapped SCD pins leave chain 5 whole but shorter, and the 19 skipped flops shift round a closed loop.
The simulation alone passes that chain, so the flop count catches it.

Reset X check
-------------

``scripts/reset_xcheck.py`` compiles the RTL files listed in design.json with ``scripts/reset_xcheck_tb.sv`` in Icarus Verilog (``-g2012``), with the kit's cell and SRAM models read from the PDK.
Every variable starts at X.
Both resets are held low for 16 ``axil_clk`` cycles with both clocks running at 7.58 and 15.16 ns, and are then released together.
From the release, the control outputs are sampled at every falling edge of ``core_clk`` for 600 cycles and must be 0 or 1:

* ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast``
* ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid``
* ``s_axil_bresp`` while BVALID is high, and ``s_axil_rresp`` while RVALID is high

The three READY inputs stay low through the reset and for 40 cycles after it, so that an output flop which only a READY reloads keeps any X that its reset left.
Five AXI4-Lite accesses follow (responses OKAY, OKAY, SLVERR, SLVERR, OKAY), then eight ingest beats ending with TLAST.
Flops without a reset may stay X, and only the outputs above are judged.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - time
   * - rtl/
     - PASS, 600 cycles
     - 3 s
   * - ``reset_tvalid_unreset.patch`` (reset of ``m_axis_tvalid`` removed in xeng_dump)
     - FAIL, ``m_axis_tvalid`` is X from the release until READY rises, 41 samples
     - 3 s

Not covered
-----------

* The scan check has not been run on the routed database. It must be repeated once route.odb exists.
* The shift simulation has no delays, so hold on the scan paths is left to the sign-off timing in the shift mode. Capture with ``scan_en`` at 0 and ``scan_mode`` at 1 is not simulated.
* Icarus makes some always_comb processes of xeng_slots and xeng_resolver sensitive to whole vectors ("constant selects in always_* processes are not fully supported"). The simulation still settles.
* RTL simulation takes the else branch on an X condition, so an X on a condition inside the design can be hidden. The check covers one stimulus and is no proof. Gate-level runs from random starts are the sign-off's own.

Clock insertion and skew
------------------------

``scripts/check_clock_tree.tcl`` loads a database (``CLOCK_DB``), reads the functional SDC with propagated clocks and either a slow-corner SPEF (``CLOCK_SPEF``) or the placement estimate, and takes the latest arrival of the rising edge at the slow corner at every register clock pin and every SRAM clock pin (``A_CLK``, ``B_CLK``) from the timer's clock paths; the clock gates' own clock pins are tree nodes, not sinks.
Each clock must reach every such pin, core_clk all 17 SRAM clock pins, and each clock's latest arrival must be at most 2.7 ns and its spread at most 0.6 ns.
A pin without an arrival, a missing database or SPEF, or a crash fails.
``make check-clock-tree`` runs it on the database and then on a copy damaged by tests/cases/clock_tree_late_sram.tcl (four delay cells in front of bank 7's read clock pin), which must fail and name that pin; its exit status is the first run's.

.. list-table::
   :header-rows: 1

   * - database (commit 4bbd2ac)
     - parasitics
     - core_clk insertion, skew (ns)
     - verdict
   * - build/flow/cts.odb
     - placement estimate
     - 2.091 to 2.874, 0.783
     - fails both limits
   * - the same with four delay cells before bank 7's ``B_CLK``
     - placement estimate
     - up to 4.925 at ``g_bank[7]...u_macro/B_CLK``, 2.833
     - fails, naming the pin
   * - build/flow/final.odb
     - sign-off run's slow SPEF
     - 1.964 to 3.155, 1.191
     - fails both limits
   * - build/flow/final.odb of the second full pass (8f62f64)
     - sign-off run's slow SPEF
     - 2.089 to 3.039, 0.951
     - fails both limits

The first run of the script counted 1 of 17 SRAM clock pins, because it matched pin names against the string form of a list whose elements carry braces; the count now reads each entry's pin name.

GDS comparison
--------------

``scripts/compare_gds.py A.gds B.gds`` tells whether two streams hold the same layout: it walks both files record by record and fails on a different length, record type or record, on any byte outside the date fields of the BGNLIB and BGNSTR records, and on a missing or cut file.
The release run used it to compare the clean clone's GDS files with the ones that the recorded sign-off runs read (runs/release_1_0.rst).
With ``--self-test`` it also writes a copy of the first file with one byte of an XY record changed and must find it different.

.. code-block:: text

   GDS SAME 14678691 records, 336 date records not compared   (clone's and recorded final.gds)
   GDS SELF-TEST: a copy with a changed XY record fails (record 10 at byte 140, type 0x1003)
   GDS DIFFER ... lengths 138875624 and 138919456                (final.gds against eco.gds)
   GDS ERROR /nonexist.gds not found
