XENG testbench
==============

The testbench ``tb/xeng_tb.sv`` (top ``xeng_tb``) holds one ``xeng`` with its default parameters as ``dut`` and drives every port from the interface note alone.
It predicts each visibility from the samples it sends, checks each output against that prediction and against the port rules, and ends every run with ``BENCH PASS`` or ``BENCH FAIL``.
A run is selected by ``+test=NAME``, and ``+period_ns`` sets the ``core_clk`` period (7.58 ns by default).

Stimulus
--------

``core_clk`` runs at the given period and ``axil_clk`` toggles on every rising edge of ``core_clk``, so it runs at half the rate with aligned rising edges.
Inputs change a quarter period after a rising edge, and all checks sample at the falling edge of ``core_clk``, where the values that the next rising edge takes are stable.

The ingest driver takes beats from a queue and presents them with VALID either always, toggling every cycle or at random.
A beat stays valid until it is taken, also across a core reset, as the channelizer would hold it.
The runs build fills from the case vectors, with TLAST on beat 255 or, for framing errors, on another beat or none.
After every core reset ingest drops beats through the next TLAST, so each run starts by sending one TLAST beat and waiting for DROPPED_FILLS to count it.

The AXI4-Lite master has one process for the write channels and one for the read channels.
A run posts an access with its expected response and, for reads, its expected data, and the process presents it, waits for the response and checks it.
Because the two processes are independent, a read and a write can be presented in the same cycle.
A reset agent asserts a core or axil reset at a set number of core cycles after a write is accepted, a read is accepted or BVALID rises, and releases it after a set time.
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
* Once a core or axil reset has been held for 8 core cycles, AWREADY, WREADY and ARREADY are low, and during an axil reset BVALID and RVALID are low as well. The delay allows for the clear synchronizers.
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
     - Core reset right after beat 100 of fill 1 while fill 0 is correlated. Beat 101 stays valid across the reset, and a LIST_LENGTH write is presented in the first cycle after release. Registers take their reset values, ingest drops through the TLAST of the cut fill, and the next two fills are checked.
     - R6
   * - ``core_reset_correlate``
     - L = 256. Core reset while a visibility is held by m_axis_tready low in the middle of a fill, and a CTRL read in the first cycle after release. TVALID is low during the reset, no word of the cut fills appears, and the next two fills match the model.
     - R8, R10
   * - ``core_reset_axil``
     - Core reset 0 to 5 cycles after a list write is accepted, then cutting a register write, a CTRL write, a register read and a list read, each of which must get SLVERR with read data 0. A list read is presented during a reset and one at release. A write address is presented alone across a reset and its data after release. All 256 entries are read back and the registers hold their reset values.
     - R5, R9, C5
   * - ``axil_reset``
     - Axil reset alone with a write in flight, with a write response held by BREADY low, with a read in flight and as a write is presented. None of these may be answered, and an access in the first cycle after release is served. Fills keep running and registers and list are kept. A list write refused while not IDLE is the last request before a further axil reset with the core IDLE, and it must not be carried out after the reset.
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

The build takes about 15 s at four jobs and under 300 MB, and all twelve runs together about 6 s.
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
   * - first stage of the axil clear synchronizer stuck at 0 (``u_axil_reset``)
     - The core takes every request within two core cycles of its acceptance, before the clear can reach it, and finishes a list access within ten. With the reset held for the required four core cycles, the next access is accepted at least twelve core cycles after the cut one, when the handshake flops on both sides already agree.
   * - ``bank_write_enable`` in ``xeng_ingest`` without reset
     - It can only complete the write that was in flight when the reset came, or a write from the power-up state. Every half is written in full by the next complete fill before it becomes full, so no read ever returns that word.
   * - the accept check of one lane ignoring the second read of a same-bank pair on one queue (``xeng_resolver``)
     - The room for a cycle leaves out the read that the queue issues in that cycle, so one read more than the room still fits. The mutated check applies only when that lane comes first in the rotation, once in four cycles, and the queue then never holds more than Q reads. A pair can therefore be accepted where the accept rule would refuse it, which changes only the order and timing of the visibilities within a fill. ``same_bank`` reaches this case (lane 2 first with a same-bank pair on bank 4 and room for one read), and its words come out in another order with the same values.
   * - ``operand_valid`` of one lane without reset (control)
     - Its input ``pair_valid`` is held low by the reset, and the synchronizer keeps the reset for at least two clock edges, so it is 0 before the reset ends.
   * - ``list_write_data`` in ``xeng_regs`` loaded every cycle (control)
     - The request data that it copies cannot change between the list write's acceptance and the SRAM write, because the next access is accepted only after the response.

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

A constant changed from HALF_FILLING to HALF_TAKEN in ``xeng_ingest`` is drawn as well. Ingest compares the half states only with HALF_FREE and HALF_FULL, so the two codes behave alike. The check proves this mutant equivalent only when its proof finishes in time, and otherwise counts it as a survivor.

What is not checked
-------------------

* Only the default parameters of ``xeng`` are simulated, because the bench does not override parameters. ``fill_cycles`` is therefore measured at the default N only, and the bench checks only that CONFIG gives an N that is a multiple of 4 from 8 to 24.
* The order of visibilities within a fill is free and is not checked, and neither is the pipeline timing inside the block apart from ``fill_cycles``.
* The bench does not check that ``s_axis_tready`` is low exactly while both halves hold uncorrelated fills, only that ingest makes progress, keeps every beat and handles resets and framing as specified.
* When a core reset cuts a list write after it was accepted, the bench accepts the old or the new entry, because the interface note fixes only the SLVERR response. Every other entry must be unchanged.
* When an axil reset alone comes after the core has taken an access, the bench cannot see whether the access ran. The run only writes values that the registers already hold and checks that no response appears.
* The race between the two asynchronous clears of the handshake (C2) cannot appear in zero-delay simulation. The structural check of the clears covers it.
* ``same_bank`` brings a queue to its room limit only for a few cycles after each fill start, because the lanes drift apart once the first baselines complete.
* Scan ports are held at 0 and the shift mode is not simulated here.
* R2, R12 and R13 are covered by elaboration, placement and routed sign-off checks, not by the bench.
