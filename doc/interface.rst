XENG interface
==============

XENG is seen from outside through two AXI4-Stream ports, one AXI4-Lite slave, two clocks with their resets and the scan port.
This note gives every port and register and the outcome wherever two requests can meet on one address or resource.
Everything a testbench needs to predict the outputs is given here or in the data formats of the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 132 MHz (7.58 ns), 137.5 MHz after the ECO
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``core_clk`` divided by two outside the block, rising edges aligned with ``core_clk``
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low, asserted asynchronously, released through a synchronizer
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - ingest beat, four buffer words (see below)
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - ingest beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a fill (beat 255)
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - ingest can take a beat; driven from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - visibility word
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - visibility valid; low during core reset
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last visibility of a fill
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - integrator takes the word; not registered inside the block
   * - ``s_axil_awaddr``
     - in
     - 12
     - axil
     - write address, byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axil
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axil
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil
     - write strobes, ignored (every write writes the whole register)
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axil
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axil
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axil
     - write response handshake; ``s_axil_bready`` is not registered inside the block
   * - ``s_axil_araddr``
     - in
     - 12
     - axil
     - read address, byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axil
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axil
     - read data, 0 with SLVERR
   * - ``s_axil_rresp``
     - out
     - 2
     - axil
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axil
     - read response handshake; ``s_axil_rready`` is not registered inside the block
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, also the test enable of every clock gate; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test
     - test configuration, makes the reset ports drive the flops' resets directly; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - test
     - scan chain inputs; chains 0 to 6 on ``core_clk``, chain 7 on ``axil_clk``
   * - ``scan_out``
     - out
     - 8
     - test
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched

Every input is sampled on the rising edge of its clock.
VALID and data inputs of both streams and the AXI4-Lite address and data inputs go to a register next to their pins.
The three READY inputs (``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``) are not registered, because a registered READY would repeat a transfer.

Ingest stream
-------------

A fill is 256 beats.
Beat k (k = 0 to 255) carries time pair p = k div 8 of stations 4m to 4m+3, with m = k mod 8.
``s_axis_tdata[32j+31:32j]`` is the buffer word of station 4m+j at time pair p, which holds sample 2p in bits [15:0] and sample 2p+1 in bits [31:16].
A sample is {imaginary [15:8], real [7:0]}, both two's complement.
``s_axis_tlast`` must be high on beat 255 and on no other beat.

Ingest takes a beat whenever ``s_axis_tvalid`` and ``s_axis_tready`` are high.
``s_axis_tready`` is low during a core reset, and while both buffer halves hold fills that are not yet released and the input buffer holds two beats of the next fill.
``s_axis_tready`` then rises at most ``QUEUE_DEPTH`` + 6 ``core_clk`` cycles after the last visibility of the older fill is first presented.
Beats held in the input buffer are handled once a half is released, and a TLAST among them is counted in DROPPED_FILLS then.

Framing errors are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - TLAST on beat k < 255
     - the fill is discarded, the next beat is beat 0 of a new fill, DROPPED_FILLS increments
   * - no TLAST on beat 255
     - the fill is discarded and every beat is dropped up to and including the next TLAST, then DROPPED_FILLS increments
   * - release of a core reset
     - every beat is dropped up to and including the next TLAST, then DROPPED_FILLS increments

While beats are dropped ``s_axis_tready`` is high and STATUS.DROPPING is 1.
After a core reset ``s_axis_tready`` rises at the third ``core_clk`` edge after the release of ``core_rst_n``.
A TLAST on beat 0 is an early TLAST like any other.
Because ingest cannot tell whether the channelizer was between fills when a core reset came, the first fill after every core reset is dropped and counted.

Visibility stream
-----------------

Each baseline of the list gives one visibility word a fill:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - real part of V(A, B), two's complement
   * - [47:24]
     - imaginary part of V(A, B), two's complement
   * - [55:48]
     - list index of the baseline
   * - [63:56]
     - fill sequence number, modulo 256

V(A, B) is the sum over the 64 samples t of x_A(t) times the complex conjugate of x_B(t), so the real part sums re_A re_B + im_A im_B and the imaginary part sums im_A re_B - re_A im_B.
Both sums are exact in 24 bits.

Fill f gives exactly L_f words, where L_f is LIST_LENGTH when the fill started.
All words of fill f leave before any word of fill f+1.
Within one fill the order of the words is free, because it follows the bank conflicts, and every list index 0 to L_f - 1 appears exactly once.
TLAST is high on the last word of every fill with L_f > 0.
A fill with L_f = 0 gives no word and still takes a fill sequence number.
The fill sequence number starts at 0 after a core reset and counts every correlated fill.

A word is held with ``m_axis_tdata`` and ``m_axis_tlast`` stable until it is taken.

AXI4-Lite slave
---------------

The slave serves one access at a time.
A write is accepted only when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high, and then ``s_axil_awready`` and ``s_axil_wready`` are high together for that one cycle.
A master that presents the address before the data therefore waits, and a core reset can never separate the address from its data.
When a read and a write are both presented to an idle slave in the same cycle, the write is accepted first.
The next access is accepted after the previous response has been taken.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - CTRL
     - RW
     - [0] RUN: 1 starts a fill whenever a full half is waiting; 0 stops at the next fill boundary. Reset 0
   * - 0x004
     - LIST_LENGTH
     - RW
     - [8:0] number of list entries L, 0 to 256, latched at the start of each fill. Reset 0. A write above 256 is answered with SLVERR and leaves the register unchanged
   * - 0x008
     - STATUS
     - RO
     - [0] IDLE: RUN is 0 and no fill is being correlated or emitted. [1] DROPPING: ingest is dropping beats through the next TLAST
   * - 0x00C
     - FILL_COUNT
     - RO
     - [15:0] fills completed since core reset, modulo 65536. A fill is complete when its last word has been taken, or at its start if L_f = 0. A fill is counted within three ``core_clk`` cycles of its completion
   * - 0x010
     - DROPPED_FILLS
     - RO
     - [15:0] fills discarded by ingest since core reset, modulo 65536. A discard is counted within three ``core_clk`` cycles of the beat that ends it, except a TLAST beat held while both buffer halves are full, which is counted once a half is released
   * - 0x014
     - CONFIG
     - RO
     - [7:0] BASELINES_IN_FLIGHT, [15:8] pairing entries of each lane
   * - 0x400 + 4i
     - LIST[i]
     - RW
     - entry i of the baseline list, i = 0 to 255: [4:0] station A, [9:5] station B, [15:10] flags. Reset: not reset, kept through a core reset

Unused bits read 0 and writes to them are ignored.
All twelve address bits are decoded, so an address that is not a multiple of 4 gets SLVERR.
LIST_LENGTH compares the whole 32-bit write data with 256.
The flags are stored for software and do not change the correlation.
Autocorrelations (A = B) are legal entries.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 55

   * - access
     - response
   * - read or write of a register above
     - OKAY
   * - write to STATUS, FILL_COUNT, DROPPED_FILLS or CONFIG
     - SLVERR, nothing changes
   * - any address not listed
     - SLVERR, read data 0
   * - write of LIST[i] while STATUS.IDLE is 0
     - SLVERR, the entry is not changed
   * - read of LIST[i] at any time
     - OKAY, the stored entry
   * - access cut off by a core reset
     - SLVERR and read data 0 if the core had not answered it, else its normal response; a cut list write leaves its entry with either the old or the new value and every other entry unchanged

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - list read against fetch
     - fetch has the list SRAM first; the read waits for a cycle that fetch leaves free, and waits at most three ``core_clk`` cycles for fetch
   * - list write against fetch
     - cannot meet: a list write is accepted only while IDLE is 1, when fetch is stopped
   * - RUN cleared during a fill
     - the fill in progress is finished and emitted, no further fill starts, IDLE rises within ``QUEUE_DEPTH`` + 3 ``core_clk`` cycles after its last word is taken
   * - LIST_LENGTH written during a fill
     - the fill in progress keeps its length; the new value applies from the next fill start
   * - ingest write and correlator read on one bank
     - cannot meet on one address: ingest writes one buffer half while the correlator reads the other
   * - read and write presented together on AXI4-Lite
     - the write goes first
   * - two visibilities of one fill
     - order free, as above
   * - visibilities of two fills
     - fill order, as above

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.
The flops that pass AXI4-Lite accesses between the domains, and every flop that drives the list SRAM or feeds those that do, are cleared at a clock edge by a second synchronizer on each reset, and no flop with an asynchronous reset reaches them through logic alone, so that neither assertion can cut an access inside a setup or hold window.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Both buffer halves, the queues, the slots, the pairing buffer, the lanes and the dump are emptied. ``s_axis_tready`` and ``m_axis_tvalid`` are low during the reset, so a fill in progress on m_axis ends without TLAST, and the fill sequence number restarts at 0. Registers take their reset values (RUN 0, LIST_LENGTH 0, counters 0) by the fourth ``core_clk`` edge after the assertion, since they are cleared at clock edges. The list contents are kept. Ingest drops beats through the next TLAST after release. The AXI4-Lite slave holds AWREADY, WREADY and ARREADY low from the assertion until the release, and raises them at the third ``axil_clk`` edge after the release at the earliest. An access presented during the reset waits and is served after the release. The slave answers an access that the core had not answered with SLVERR and read data 0, and one that the core had answered keeps its normal response. The READY outputs are flops cleared asynchronously by a synchronizer of their own on both resets. Whether an edge accepted an access is taken from those outputs by one flop for each channel, and the request is loaded from copies of the READY flops that are cleared at clock edges, so the master and the request flops see the same outcome
   * - ``axil_rst_n`` alone
     - The slave's state is cleared: BVALID and RVALID fall and a response in flight is dropped. All READY outputs are low during the reset. Core registers and the list are not reset. An access that the slave accepted at an edge before the assertion completes in the core, but one accepted at the edge at which the synchronizers already see the assertion (a fall that leads the edge by less than the reset tree delay) may be dropped. None is accepted during the reset, and neither gets a response
   * - both
     - as both rows above

Each reset must be held low for at least four ``core_clk`` cycles (two ``axil_clk`` cycles), so that both domains see its synchronized clear.
No port accepts a transfer while the logic behind it is in reset.
An access presented in the first cycle after a reset ends is served normally.

The integrator's m_axis port must share ``core_rst_n`` as its ARESETn, as AXI4-Stream requires of both ends of a stream.

Test
----

``scan_en`` and ``scan_mode`` are 0 in functional mode.
In the shift mode both clocks run at 25 MHz (40 ns), ``scan_en`` is 1, and each chain shifts one bit a cycle from ``scan_in[c]`` to ``scan_out[c]``.
The SRAMs are not scanned and their BIST ports are tied off.
