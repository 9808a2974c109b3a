XENG unit boundaries
====================

The units talk over the signals below.
All are on ``core_clk`` unless marked, active high, and change only at clock edges.
A pulse is high for exactly one cycle.
Vectors over banks are packed with bank 0 in the low bits, for example ``bank_write_data[32*b+31:32*b]``.

Top level and parameters
------------------------

``xeng`` has the ports of the interface note and three parameters:
``BASELINES_IN_FLIGHT`` (N, multiple of 4, 8 to 24, checked at elaboration), ``QUEUE_DEPTH`` (default N) and ``PAIR_ENTRIES`` (entries of each lane's pairing buffer).
Instance names that the flow finds by query:

.. list-table::
   :header-rows: 1

   * - instance
     - contains
   * - ``g_bank[b].u_bank.u_sram.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist of bank b, b = 0 to 7
   * - ``u_list.u_sram.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
   * - ``u_core_reset``, ``u_axil_reset``, ``u_ready_reset``
     - ``xeng_reset_sync`` of each domain, and of the AXI4-Lite READY outputs
   * - ``u_ingest``, ``u_axil``, ``u_regs``, ``u_list``, ``u_slots``, ``u_resolver``, ``u_gather``, ``g_lane[g].u_lane``, ``u_dump``
     - the units

Resets
------

``xeng_reset_sync`` (ports ``clk``, ``reset_in_n``, ``scan_mode``, ``reset_n``, ``clear``) gives two outputs.
``reset_n`` falls asynchronously with ``reset_in_n`` and rises two clock edges after it; it drives the asynchronous reset pins of the domain's ordinary flops.
``clear`` is ``reset_in_n`` inverted and passed through two plain flops, so it rises and falls at clock edges.
``core_clear`` is the synchronous clear of the handshake flops, the registers, the fill sequencing, the busy slots and IDLE in ``xeng_slots``, and of ``xeng_list``.
No flop with an asynchronous reset reaches the handshake, request or list flops through logic alone, and ``make check-clears`` checks this on the RTL (``scripts/check_fanin.py``).
With ``scan_mode`` high, ``reset_n`` equals ``reset_in_n`` and ``clear`` equals its inverse.

The top instantiates ``u_core_reset`` (``core_reset_n``, ``core_clear``) and ``u_axil_reset`` (``axil_reset_n``, ``axil_clear``).
``u_ready_reset`` runs on ``axil_clk`` from ``core_rst_n & axil_rst_n``, and its ``reset_n`` (``ready_reset_n``) clears the READY outputs of ``xeng_axil``. Its ``clear`` is not used.
``handshake_clear = core_clear | axil_clear`` is formed once in each domain from a flop of that domain (both clears are flop outputs on related clocks, so each side sees the other's at an ordinary single-cycle path).

Clock gate
----------

``xeng_clock_gate`` (ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``) holds one sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK).
``test_enable`` is ``scan_en``.

SRAM wrappers
-------------

``xeng_sram_2p`` (``clk``, ``write_enable``, ``write_address[7:0]``, ``write_data[31:0]``, ``read_enable``, ``read_address[7:0]``, ``read_data[31:0]``): port A writes and port B reads, both on ``clk``.
Read data appears after the clock edge that captures ``read_enable`` and holds until the next read.
``xeng_sram_1p`` (``clk``, ``enable``, ``write_enable``, ``address[7:0]``, ``write_data[15:0]``, ``read_data[15:0]``).
Both tie BIST inputs low, byte masks high and A_DLY, B_DLY high.

Ingest to banks
---------------

``xeng_ingest`` drives ``bank_write_enable[7:0]``, ``bank_write_address[63:0]`` and ``bank_write_data[255:0]`` from registers.
``xeng_bank`` passes them straight to SRAM port A, which captures them at the next edge.

Half hand-over between ``xeng_ingest`` and ``xeng_slots``:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``fill_ready``
     - ingest
     - level: the next half in order holds a complete fill and has not been taken
   * - ``fill_take``
     - slots
     - pulse: the correlator starts on that half
   * - ``fill_release``
     - slots
     - pulse: the oldest taken half is free for ingest again
   * - ``drop_event``
     - ingest
     - pulse: one fill discarded (DROPPED_FILLS)
   * - ``dropping``
     - ingest
     - level: STATUS.DROPPING

Both sides count halves in strict alternation from half 0 after a core reset.

Registers and list
------------------

``xeng_axil`` (axil domain) holds one access and passes it across: ``request_toggle``, ``request_write``, ``request_address[11:0]``, ``request_data[31:0]`` (held until acknowledged), and takes back ``ack_toggle``, ``ack_error``, ``ack_data[31:0]`` (held by the core).
Its READY outputs are flops cleared by ``ready_reset_n``, so they fall at the assertion of either reset.
Copies of them without that clear (``write_ready``, ``read_ready``) load ``request_write``, ``request_address`` and ``request_data``, and ``write_take`` and ``read_take`` take the outcome of each edge from the READY outputs themselves and flip ``request_toggle`` at the next edge.
``core_clear`` keeps READY low until the release and answers SLVERR for an access in flight.

``xeng_regs`` holds the core side of the handshake and the registers.
It gives ``run`` and ``list_length[8:0]`` and takes ``idle`` and ``fill_done`` (pulse) from ``xeng_slots`` and ``drop_event`` and ``dropping`` from ``xeng_ingest``.
``dropping`` is registered once more before STATUS reads it, because ingest clears it asynchronously.
List accesses go to ``xeng_list`` as ``list_request`` (pulse), ``list_write``, ``list_index[7:0]``, ``list_write_data[15:0]``, and come back as ``list_done`` (pulse) with ``list_read_data[15:0]``.
``xeng_list`` keeps ``list_write`` from the cycle of ``list_request``, so an axil clear that comes later cannot turn the write into a read.

``xeng_list`` fetch port to ``xeng_slots``: ``fetch_start`` (pulse) with ``fetch_length[8:0]``; entries then come in list order on ``entry_valid``, ``entry_ready``, ``entry_index[7:0]``, ``entry_station_a[4:0]``, ``entry_station_b[4:0]``, one per cycle at most.
Fetch has the SRAM first and list accesses take free cycles.

Read path
---------

``xeng_resolver`` drives ``bank_read_enable[7:0]`` and ``bank_read_address[63:0]`` straight from its issue registers (E1).
The SRAM captures them at the next edge (E2), and ``xeng_bank`` registers the SRAM output every cycle (E3) onto ``bank_read_data[255:0]``.
Data on ``bank_read_data`` belongs to the read that was on ``bank_read_enable`` two cycles earlier.
The tags stay in the spine: ``xeng_gather`` delays them by the same two cycles and registers data and tag together (E4) before the pairing-buffer write (E5).
