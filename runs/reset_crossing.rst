Reset assertion and the AXI4-Lite crossing
==========================================

Two faults in how a reset assertion reached the AXI4-Lite front end and the list, both in the RTL frozen at c31a817.
The RTL change is commit 82b62ba.

Faults
------

- The slave's READY flops (``write_ready``, ``read_ready`` in ``xeng_axil``) were blocked by ``core_clear`` alone, which rises two ``core_clk`` edges after ``core_rst_n`` falls and is sampled at ``axil_clk`` edges.
  READY could therefore still be set at the ``axil_clk`` edge after the fall, and the access was taken at the next one and answered SLVERR, while the requirements allow no port to accept a transfer while the logic behind it is in reset.
- An asynchronously cleared flop drove the enable, toggle or data input of flops that pass a request across the domains or to the list SRAM: ``write_ready`` and ``read_ready`` (cleared by the axil reset) into ``request_toggle``, ``request_write``, ``request_address`` and ``request_data``, and IDLE (set by the core reset) into ``list_start`` and so into ``list_request``, ``list_index`` and ``list_write_data``.
  An assertion inside the setup window of the deciding edge could let these flops take the new or the held value each on its own, and the core could then run a write that no master sent, or write the list at a mixed index.
- A related item had been listed as open: an axil clear that lands just after the core takes a list write cleared ``list_write`` before the SRAM access, so the write was carried out as a read.

Fix
---

- The READY outputs are flops cleared asynchronously by a synchronizer of their own (``u_ready_reset``, on ``axil_clk``, from ``core_rst_n & axil_rst_n``), so they fall at the assertion of either reset.
  Copies of them without that clear load the request flops, and ``write_take`` and ``read_take`` take each edge's outcome from the READY outputs themselves and flip ``request_toggle`` at the next edge.
  The master and the request flops therefore see the same handshake, and the access reaches the core one ``axil_clk`` cycle later than before.
- IDLE, the fill sequencing and the busy slots in ``xeng_slots`` and the registers in ``xeng_regs`` are cleared by ``core_clear`` at clock edges, and STATUS.DROPPING reads a registered copy of ingest's ``dropping``.
- ``xeng_list`` keeps the write flag from the cycle of ``list_request`` (``access_write``).

Checks
------

scripts/check_fanin.py traces the fan-in of the handshake, request and list flops on the flattened RTL (Yosys ``proc``, functional mode with ``scan_mode`` at 0) and fails on any asynchronously cleared flop or reset port that reaches their data, enable or clear inputs through logic alone.
On the RTL of c31a817 (``RTL_DIR`` pointed at a copy):

.. code-block:: text

   FANIN u_axil.request_address <- asynchronously cleared flop u_axil.read_ready
   FANIN u_axil.request_address <- asynchronously cleared flop u_axil.write_ready
   FANIN u_axil.request_toggle <- asynchronously cleared flop u_axil.write_ready
   FANIN u_list.fetch_remaining <- asynchronously cleared flop u_slots.fetch_length
   FANIN u_regs.ack_data <- asynchronously cleared flop u_regs.run
   FANIN u_regs.list_index <- asynchronously cleared flop u_slots.idle
   FANIN u_regs.list_request <- asynchronously cleared flop u_slots.idle
   ...
   CHECK FAIL fanin: 31 paths into 41 protected flops

On 82b62ba: ``CHECK PASS fanin: 42 protected flops``.
``make check-clears`` runs both structural checks on the RTL and on three patched copies, and each copy fails: an asynchronous clear on a list SRAM flop (check_clears.tcl), IDLE set asynchronously again and ``write_ready`` cleared asynchronously again (check_fanin.py, 7 and 3 paths).

The bench run ``core_reset_axil`` now presents a LIST read and a LIST write just before a core reset of eight ``core_clk`` cycles, with the fall swept over 64 points of the two ``axil_clk`` cycles before the accepting edge, judges READY at every ``axil_clk`` edge of the reset and checks the normal service after the release (doc/testbench.rst).
On the RTL of c31a817 it fails:

.. code-block:: text

   fail run/test=core_reset_axil: BENCH FAIL cycle 9898 (75030.6 ns): AXI4-Lite READY high (AWREADY 1, WREADY 1, ARREADY 0) at the axil_clk edge 30.083 ns after the core reset assertion

With the error limit raised in a scratch copy, all 128 presented accesses failed there.
A scratch variant of the new RTL whose READY flops were cleared at the next ``axil_clk`` edge instead failed the 64 accesses whose fall lay in the second cycle, so the sweep covers both cycles.

The run ``axil_reset`` then requires that a LIST_LENGTH or LIST write which the slave accepted before an axil reset takes effect, with the reset falling 1/16 or 0.375 of a period after a core edge or edge-aligned, 0 to 11 core cycles after the accepting edge (144 resets), and every run requires AWREADY, WREADY and ARREADY low at every ``axil_clk`` edge while either reset is low.
On a copy of the new RTL without ``access_write`` only ``axil_reset`` fails, six times, for example:

.. code-block:: text

   LIST[24] kept its old value 4a5f after a write of b5a0 accepted before an axil reset falling 0.474 ns after the accepting edge

An edge-aligned axil reset at the accepting edge itself still drops the write on the new RTL, since the synchronizers see the assertion at that edge; the interface note now allows that case to be dropped, and the bench accepts either value there.

``make signoff-function`` on 82b62ba (lock, design, bench, coverage, mutants at ``-j 8``): every run passes, ``fill_cycles`` 2,207, mutants 26 of 30 and 18 of 20 in control logic.
The survivors are a clock gate's clock inverted, ``u_axil_reset.clear_stage[0]`` stuck at 0, ``bank_write_enable`` never reset and one resolver room comparison (all), ``operand_valid`` never reset and ``list_start`` stuck at 1 as the load enable of ``list_write_data`` (control logic).
With the stricter ``axil_reset`` run the stuck clear stage is caught (a CTRL read presented one axil cycle after the release returned the cut list read's entry), and the check gives 27 of 30 and 18 of 20; doc/testbench.rst explains the other survivors.

Not shown
---------

- The split itself cannot appear in zero-delay simulation; only the structural check covers it.
- Whether an edge accepted an access is still decided by flops that sample an asynchronous edge, so an assertion inside a flop's aperture can resolve differently in the master and in the slave. The slave's decision passes through one flop before any request flop sees it.
