XENG testbench
==============

The testbench ``tb/xeng_tb.sv`` (top ``xeng_tb``) holds one ``xeng`` with its default parameters as ``dut`` and drives every port from the interface note alone.
It predicts each visibility from the samples it sends, checks each output against that prediction and against the port rules, and ends every run with ``BENCH PASS`` or ``BENCH FAIL``.
A run is selected by ``+test=NAME``, and ``+period_ns`` sets the ``core_clk`` period (7.58 ns by default).

Stimulus
--------

``core_clk`` runs at the given period and ``axil_clk`` toggles on every rising edge of ``core_clk``, so it runs at half the rate with aligned rising edges.
Inputs change a quarter period after a rising edge, and all checks sample at the falling edge of ``core_clk``, where the values that the next rising edge takes are stable.
A reset can fall after that sample and must then clear the AXI4-Lite READY outputs before the edge.
The clock process therefore samples them again in the instant before every ``axil_clk`` rising edge, and a transfer that such a fall withdraws is not counted.

The ingest driver takes beats from a queue and presents them with VALID either always, toggling every cycle or at random.
A beat stays valid until it is taken, also across a core reset, as the channelizer would hold it.
The runs build fills from the case vectors, with TLAST on beat 255 or, for framing errors, on another beat or none.
After every core reset ingest drops beats through the next TLAST, so each run starts by sending one TLAST beat and waiting for DROPPED_FILLS to count it.

The AXI4-Lite master has one process for the write channels and one for the read channels.
A run posts an access with its expected response and, for reads, its expected data, and the process presents it, waits for the response and checks it.
Because the two processes are independent, a read and a write can be presented in the same cycle.
A reset agent asserts a core or axil reset at a set number of core cycles after a write is accepted, a read is accepted, BVALID rises, an ingest beat is taken or a visibility word is taken, or at a set time after an ``axil_clk`` edge, and releases it after a set time.
For the reset sweeps it gives pulses of exactly four core cycles, the minimum, in two forms.
One falls a set time after a rising edge, 0.375 of a period, and in the axil reset sweep also 1/16 of a period.
The other is driven by the clock process in the instant of a rising edge: the reset falls after the edge, so the synchronizers see it at that edge while the flops behind them still take it, and it rises before the edge four cycles later, so the synchronizers see the release there.
This is what a pulse that leads both edges by less than the reset tree delay does, and it gives the earliest release that a pulse of minimum width can have after an access is accepted.
The access that follows a sweep pulse is presented at the first axil drive point after the release, and in part of the axil reset sweep one axil cycle later.
A traffic process issues random register and list accesses with known outcomes while fills run.
READY on m_axis and on the B and R channels follows the same three patterns as ingest VALID, or stays low.

We keep the bench free of ``fork``. Verilator inlines tasks into their callers, and with ``--output-split-cfuncs`` it can split a long process between a fork and its join, which leaves the generated C++ without the fork's state.
The posted requests keep each call small, and every run is started from its own ``initial`` process.

Vectors and scoreboard
----------------------

Each case in ``tests/cases/`` holds ``list.hex`` (256 list entries), ``samples.hex`` (256 beats a fill), ``expect.hex`` (the model's visibility of every list entry in every fill) and ``fills.txt``.
``tests/cases/generate_cases.py`` writes them from the reference model ``model/xeng_model.py``.

.. list-table::
   :header-rows: 1

   * - case
     - fills
     - content
   * - ``directed``
     - 4
     - autocorrelations, first and last station, same-bank pairs, B below A, every station against station + 5; samples all -128, then random +127 or -128, then two random fills
   * - ``random``
     - 6
     - random entries (autocorrelations and same-bank pairs included), random samples
   * - ``balanced_sorted``
     - 4
     - the balanced 256-baseline list with one same-bank baseline in eight, sorted by station
   * - ``balanced_shuffled``
     - 4
     - the same list, shuffled
   * - ``same_bank``
     - 2
     - 256 same-bank baselines (A = B mod 8, never an autocorrelation) with A + index = 4 mod 8, so every baseline starts on bank 4; random samples

At start the bench computes all 1,024 station-pair visibilities of every fill from the samples and stops with ``BENCH FAIL`` if any list entry disagrees with ``expect.hex``, so the bench and the model check each other.

The scoreboard keeps the expected fills in order, each with the length it latched and the expected value of each list index.
A fill is expected when the bench knows that the fill will start with a given LIST_LENGTH and list contents.
For every word taken on m_axis it checks:

* that some fill is expected at all,
* the fill sequence number, counted from 0 after each core reset,
* that the list index is below the fill's length and appears only once,
* the real and imaginary sums against the model,
* TLAST on exactly the last word of the fill.

The order of the words within a fill is free and is not checked.
A fill with L = 0 gives no word and is checked through FILL_COUNT.
A core reset empties the scoreboard, so any word of a cut fill that appears later fails.

Checkers
--------

These run in every run.

* ``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset.
* An m_axis word that is not taken stays valid with the same data and TLAST.
* ``s_axis_tready`` stays high while beats are dropped after a missing TLAST.
* AWREADY, WREADY and ARREADY are low at every ``axil_clk`` rising edge while ``core_rst_n`` or ``axil_rst_n`` is low, sampled in the instant before the edge.
* BVALID and RVALID are low once an axil reset has been held for 8 core cycles. The delay allows for the clear synchronizer.
* AW and W are accepted in the same cycle, a read and a write are never accepted together, and no access is accepted while a response is outstanding.
* Every response belongs to an accepted access, BRESP and RRESP are OKAY or SLVERR, read data is 0 with SLVERR, and a response that is not taken stays unchanged.
* A watchdog ends the run after 400,000 core cycles, and every wait for an access, a beat, a fill or a register value has its own time-out.

Runs
----

The runs are listed in ``design.json`` under ``bench.plusargs``.
The review column names the rows of the review table (design_review.rst) that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - run
     - what it checks
     - review
   * - ``directed``
     - Reset values, then the directed case at L = 256 for four fills, the first of which starts with empty queues. Every product sign, including B before A and the conjugate of the imaginary part, is compared with the model.
     - R4
   * - ``random``
     - Random list, six fills with random lengths from 1 to 256 (one at 256), ingest VALID at 60% and m_axis READY at 85%. Each fill latches its own length while the next fill is loaded.
     -
   * - ``backpressure``
     - L = 96. READY toggles every cycle on m_axis, B and R and ingest VALID toggles, with register and list traffic during the fills, including list writes that must get SLVERR. Then random READY at 15% and a 1,500-cycle stall of m_axis. Every word and response is counted once, and the list is read back unchanged.
     - R11, C4
   * - ``lengths``
     - Consecutive fills with L = 0, 0, 256, 1, 5 and 16. The two empty fills release their halves, take fill numbers and count in FILL_COUNT, and L = 5 gives lane 0 two of the five baselines (slots 0 and 4).
     - R7, C1
   * - ``framing``
     - TLAST on beats 99, 200 and 0, each followed at once by a good fill that must appear. Beat 255 without TLAST drops the following fill through its TLAST, with STATUS.DROPPING set and s_axis_tready high. DROPPED_FILLS counts each discarded fill.
     - R6, C3
   * - ``core_reset_ingest``
     - Core reset right after beat 100 of fill 1 while fill 0 is correlated. Beat 101 stays valid across the reset, and a LIST_LENGTH write is presented in the first cycle after release. Registers take their reset values, ingest drops through the TLAST of the cut fill, and the next two fills are checked. Then a sweep of minimum-width core resets in both forms, 0 to 15 cycles after the TLAST of a fill loaded while the fill before it is correlated and 0 to 3 cycles after beat 100, 40 resets in all. After each one a CTRL read or a LIST_LENGTH write is presented in the first cycle after release, the registers hold their reset values, ingest drops the rest of the cut fill or one TLAST beat, and a complete fill with L = 48 is checked against the model with fill number 0. The list is read back at the end.
     - R6
   * - ``core_reset_correlate``
     - L = 256. Core reset while a visibility is held by m_axis_tready low in the middle of a fill, and a CTRL read in the first cycle after release. TVALID is low during the reset, no word of the cut fills appears, and the next two fills match the model. Then the same sweep as in ``core_reset_ingest``, with each reset 0 to 7 cycles after word 1, 4, 7 or 10 of a fill with L = 48 and m_axis_tready toggling in every third reset, 16 resets in all.
     - R8, R10
   * - ``core_reset_axil``
     - Core reset 0 to 5 cycles after a list write is accepted, then cutting a register write, a CTRL write, a register read and a list read, each of which must get SLVERR with read data 0. A list read is presented during a reset and one at release. A write address is presented alone across a reset and its data after release. All 256 entries are read back and the registers hold their reset values. Then 128 core resets of eight core cycles meet a list access that is presented after an ``axil_clk`` edge A0 with RUN 0 and the slave idle, so that it would be accepted at A2. At each of 64 fall times a LIST[i] write and then a LIST[i] read of the same entry are presented, on 64 entries in all. The falls lie between A0 and A2 in steps of 1/16 of the core period, on odd multiples of 1/32 so that none meets a clock edge, and the first four come before the access is presented. The bench counts the four ``axil_clk`` rising edges from the fall until the release, where READY must be low as in every run, and no access may be accepted at them. After the release the access must be accepted and answered OKAY, the read with the entry and the write changing it. The written entry and both its neighbours are read back, and all 256 entries and the reset values once more at the end.
     - R5, R9, C5
   * - ``axil_reset``
     - Axil reset alone with a write in flight, with a write response held by BREADY low, with a read in flight, as a write is presented and while READY is high for a presented write. None of these may be answered, and an access in the first cycle after release is served. Fills keep running and registers and list are kept. A list write refused while not IDLE is the last request before a further axil reset with the core IDLE, and it must not be carried out after the reset. Then a sweep of minimum-width axil resets in IDLE, 0 to 11 core cycles after the acceptance of a LIST_LENGTH write, a LIST_LENGTH read, a list write and a list read, each falling 1/16 or 0.375 of a period after a core edge or edge-aligned (144 resets). A cut access is answered in full before the reset or not at all, and a cut write must have taken effect: LIST_LENGTH reads the written value (47 or 48, whichever it did not hold), and the written list entry reads the new value while both its neighbours are unchanged. The one exception is the edge-aligned pulse at the accepting edge itself, which may leave the old value. The access in the first cycle after release is a CTRL read, a LIST_LENGTH write of 300 (SLVERR), a list read or a list write, and it must be served exactly. Next, 48 list reads are cut by an edge-aligned pulse at the edge that accepts them, 0 to 23 cycles after the TLAST beat that starts a fill with RUN set, each followed by a CTRL read or a LIST_LENGTH write of 300 in the first cycle after release or one axil cycle later, and all 48 fills are checked. All 256 list entries are read back at the end.
     - R5
   * - ``registers``
     - Reset values and access rules of every register, unused bits, ignored strobes, LIST_LENGTH above 256 (all 32 bits compared), read-only and unmapped or unaligned addresses. A list write while not IDLE gets SLVERR and leaves the entry unchanged. Address before data and data before address, a read and a write presented together (the write goes first), and RUN cleared during a fill (the fill finishes, IDLE rises, no further fill starts until RUN is set again).
     - C4
   * - ``workload``
     - Both balanced lists at L = 256, shuffled then sorted, four fills each, with ingest ahead of the correlator and m_axis_tready always high. Prints ``FIGURE fill_cycles N`` and fails above 2,360.
     - R1, R3
   * - ``same_bank``
     - The same-bank case at L = 256 for two fills. Every word pair needs two reads of one queue, and the first slots of each fill all start on one bank, so that queue fills to its room limit while all four lanes offer to it. Every visibility is compared with the model. No other run brings a queue within two reads of full.
     -

``fill_cycles`` is the largest number of core cycles between consecutive TLAST transfers on m_axis within a list, together with the time from the first fill's last ingest beat to its TLAST.
Both ends of each interval are taken at the transfer edge.
The run also prints every interval, and it gives the activity for the power estimate.

Running one run by hand
-----------------------

The sign-off command builds the bench with Verilator and the kit's SRAM and clock-gate models, and runs every entry of ``bench.plusargs`` from the repository root:

.. code-block:: sh

   signoff run signoff/xeng.toml --only bench --out /tmp/xeng-signoff -j 4

The bench check takes about 26 s at four jobs, of which the build takes about 21 s and the twelve runs about 4 s (10 s of simulation in all). No process of it uses more than 360 MB.
Each run leaves ``/tmp/xeng-signoff/bench/run.test=NAME.log`` and, beside it, a ``.cmd`` file with the command line that repeats it.
Run that command from the repository root to repeat one run, for example with ``+test=framing +period_ns=7.58``.
A log ends with the counts of checked fills, words and responses, then ``BENCH PASS`` or ``BENCH FAIL: N errors``.
Each failure is printed with its core cycle and time, and a run stops after 20 errors.

Mutants
-------

The sign-off's mutant check repeats the runs on each drawn mutant.
The bench must catch 26 of 30 mutants over all modules and 14 of 20 in control logic.
The survivors below change nothing at the ports in zero-delay simulation, or only what the interface leaves free, so no run is written for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run can catch it
   * - CLK of one pairing-entry clock gate inverted (``xeng_gather``)
     - The half is written at the falling edge instead of the next rising edge, with the same data and enable. Its entry is read only after its written flag is set at the rising edge, and it cannot be written again before its pair has been taken and the entry reserved anew.
   * - ``bank_write_enable`` in ``xeng_ingest`` without reset
     - It can only complete the write that was in flight when the reset came, one edge after the fall, or a write from the power-up state. That word lies in the half that ingest was filling. After a core reset both halves are free and ingest drops through the next TLAST, and a half becomes full only after a complete fill has written all 1,024 of its words, so no read ever returns that word.
   * - the accept check of one lane ignoring the second read of a same-bank pair on one queue (``xeng_resolver``)
     - The room for a cycle leaves out the read that the queue issues in that cycle, so one read more than the room still fits. The mutated check applies only when that lane comes first in the rotation, once in four cycles, and the queue then never holds more than Q reads. A pair can therefore be accepted where the accept rule would refuse it, which changes only the order and timing of the visibilities within a fill. ``same_bank`` reaches this case (lane 2 first with a same-bank pair on bank 4 and room for one read), and its words come out in another order with the same values.
   * - ``operand_valid`` of one lane without reset (control)
     - It keeps its value for one edge after the fall and then takes ``pair_valid``, which the same reset holds at 0. Its only load, ``product_valid``, stays in reset until the second edge after the release, at least four edges later, so it is released with ``operand_valid`` at 0.
   * - ``list_write_data`` in ``xeng_regs`` loaded every cycle (control)
     - The request data that it copies changes only when a write is accepted. Without a reset the next access is accepted after the response. With an axil reset of minimum width the next write is accepted ten core cycles after the cut one at the earliest, while a list write, accepted only in IDLE when fetch is stopped, reaches the SRAM data register five core cycles after its acceptance. A core reset clears the list access itself.

We also wrote checkers of three internal invariants and bound them to the kit cells that the flattened design keeps (the clock-gate cells and the bank macros).
A gated clock may rise only while ``core_clk`` is high, no bank write may be enabled during a core reset, and the reads written to a bank queue, less the reads seen at its SRAM, may never exceed Q.
With them the bench caught 28 of 30 mutants: the inverted gate clock, ``bank_write_enable`` without reset and the accept check that ignores the second read, each on its own patched copy of the RTL as well.
The sign-off's design check refuses a bench that reaches inside the design (``bench/inside``, for both ``bind`` statements), so the checkers are not part of the bench and the score stays at 25 of 30.
The only one of the three that changes anything at the ports is the accept check, and only the order of words within a fill, which the interface leaves free.

A check of that order against the reference model's cycle mode was tried next, so that ``same_bank`` would fail when the order changes.
The model does not give the RTL's order: at the default parameters 103 of the 256 words of each ``same_bank`` fill stand in the same place in both, and 97 to 138 of 256 in the other cases, the first difference coming within the first six words.
The model and the RTL agree cycle by cycle for the first 90 cycles of a ``same_bank`` fill and then part, because the RTL's lane rotation runs freely from reset while the model's starts at each fill, the RTL reloads a finished slot about three cycles later, and its fetch reaches the first slot six cycles after the fill start against two in the model.
An order taken from the RTL itself would only record the design, so no order check was added and the mutant remains a survivor.
A run of the mutant check after this (default draw) gave 25 of 30 over all modules and 18 of 20 in control logic.

The reset sweeps of ``core_reset_ingest``, ``core_reset_correlate`` and ``axil_reset`` came last.
They catch the axil clear synchronizer with its first stage stuck at 0 (``u_axil_reset``), which we had listed as invisible.
Without the clear an axil reset leaves the handshake toggles as they are, so the core still answers a cut access that it has taken, and the front end takes that acknowledge for the next request if the next request is passed on first.
With the edge-aligned pulse the synchronizers see the fall at the edge that accepts the access and the release four core cycles later.
A list read that meets a fill start waits the full three cycles for fetch and is answered in the core twelve core cycles after its accepting edge, because the slave passes an access on one axil cycle after accepting it.
An access presented one axil cycle after the release is accepted ten core cycles after the cut one and passed on at the twelfth, so without the clear the front end still holds the old acknowledge and answers the new request at once with the cut read's entry: a CTRL read returned 0xa74b instead of 1, and a LIST_LENGTH write of 300 got OKAY.
With the clear both sides of the handshake are at 0 several cycles before that edge.
An access presented in the first cycle after the release does not meet the case, because without the clear the slave's internal copy of READY rises at the first edge after the release and holds the READY outputs back by one axil cycle, so that access is passed on after the acknowledge has come back.
The interface note does not fix the edge at which READY rises after an axil reset, so that delay is not a fault, and the sweep presents the next access both ways instead. The later access meets the case on 11 of the 24 delays.
The other reset mutants are reached by the sweeps but stay invisible, for the reasons in the table. With a probe in patched copies, ``bank_write_enable`` without reset completed the write in flight after 9 of the 41 core resets of ``core_reset_ingest``, and ``operand_valid`` of lane 1 was still 1 in the first cycle of 23 of the 58 core resets of the two core runs, and both runs passed.
A run of the mutant check after this (default draw) gave 26 of 30 over all modules and 18 of 20 in control logic, which meets both bars.
With the READY rule in every run, the cut writes that must take effect and the later access after the cut list reads, a run of the mutant check (default draw) gave 27 of 30 over all modules and 18 of 20 in control logic, with the five survivors of the table above.

A constant changed from HALF_FILLING to HALF_TAKEN in ``xeng_ingest`` is drawn as well. Ingest compares the half states only with HALF_FREE and HALF_FULL, so the two codes behave alike. The check proves this mutant equivalent only when its proof finishes in time, and otherwise counts it as a survivor.

What is not checked
-------------------

* Only the default parameters of ``xeng`` are simulated, because the bench does not override parameters. ``fill_cycles`` is therefore measured at the default N only, and the bench checks only that CONFIG gives an N that is a multiple of 4 from 8 to 24.
* The order of visibilities within a fill is free and is not checked, and neither is the pipeline timing inside the block apart from ``fill_cycles``.
* The bench does not check that ``s_axis_tready`` is low exactly while both halves hold uncorrelated fills, only that ingest makes progress, keeps every beat and handles resets and framing as specified.
* When a core reset cuts a list write after it was accepted, the bench accepts the old or the new entry, because the interface note fixes only the SLVERR response. Every other entry must be unchanged.
* An edge-aligned axil reset at the edge that accepts a write reaches the synchronizers at that same edge, so the master sees the write accepted while the reset is already asserted at the synchronizers. The interface note allows such a write to be dropped, and the RTL drops it (the register or entry keeps its old value), so the axil reset sweep accepts the old or the new value in this one case.
* The first part of ``axil_reset`` cuts writes of values that the registers already hold, so there only the missing response is checked. The sweep checks that cut writes take effect.
* The race between the two asynchronous clears of the handshake (C2) cannot appear in zero-delay simulation. The structural check of the clears covers it.
* ``same_bank`` brings a queue to its room limit only for a few cycles after each fill start, because the lanes drift apart once the first baselines complete.
* Scan ports are held at 0 and the shift mode is not simulated here.
* R2, R12 and R13 are covered by elaboration, placement and routed sign-off checks, not by the bench.
