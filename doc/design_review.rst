XENG design review
==================

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second reading of the plan added five cases (C1 to C5).
Each row gives the failing case, its severity, the fix that the design carries, and the test or run that covers it.
A row stays open until that test or run exists and passes, and the status column says which, with the commit at which it passed.
Bench runs are named by their ``+test=`` argument (doc/testbench.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - With station s fixed in bank s mod 8, a list sorted by (A, B) puts 16 slots' A reads on one bank at once, about 5,500 cycles a fill.
     - Word p of station s is stored in bank (s + p) mod 8, and a baseline starts at word (index mod 8).
     - cycle model on the sorted and shuffled balanced lists (runs/cycle_model.rst); bench ``workload`` on both lists, fill_cycles 2,220 at N = 12
     - passed (1a3a19f)
   * - R2
     - medium
     - N = 13 with slot s on lane s mod 4 gives one lane 4/13 of the pairs, at least 2,521 cycles.
     - N is a multiple of 4 from 8 to 24, checked at elaboration.
     - elaboration check in ``xeng``; cycle model at N = 12 (runs/cycle_model.rst)
     - passed (1a3a19f)
   * - R3
     - high
     - P = 2N pairing entries at N = 8 allow at most 2.67 pairs a cycle.
     - Pairing entries are sized from issue rate and hold time by the cycle model, independent of N, at least 32 in all.
     - cycle model sizing table (runs/cycle_model.rst); bench ``workload``
     - passed (1a3a19f)
   * - R4
     - medium
     - Both reads of a pair picked in one cycle under per-read reservation take two entries and never complete; a B read arriving first cannot tell which half to conjugate.
     - The entry is reserved once per pair, when the pair is offered, and each read carries its entry and role (A, B or both).
     - bench ``directed`` (fill start with empty queues, B before A, sign of the imaginary part against the model)
     - passed (1a3a19f)
   * - R5
     - high
     - A toggle handshake reset by one side only falls out of step and repeats or invents an access.
     - Either reset clears the handshake flops on both sides at clock edges; an access cut off by a core reset gets SLVERR and read data 0.
     - bench ``core_reset_axil`` and ``axil_reset``, each with an access in the first cycle after release
     - passed (1a3a19f)
   * - R6
     - high
     - A core reset after beat 99 makes ingest restart mid-fill, so later fills straddle two channels.
     - After a core reset and after beat 255 without TLAST, ingest drops beats through the next TLAST and counts the dropped fill.
     - bench ``core_reset_ingest`` and ``framing``
     - passed (1a3a19f)
   * - R7
     - high
     - With L = 0 no read is issued and the half is never released, so s_axis_tready stays low for good.
     - A half is released when its captured reads equal its total, so an empty fill releases at once and still advances the fill number.
     - bench ``lengths`` (L = 0 for two fills, then L = 256)
     - passed (1a3a19f)
   * - R8
     - medium
     - After a core reset mid-correlation the next baseline in a slot adds onto a stale sum.
     - The first pair of each baseline loads the accumulator.
     - bench ``core_reset_correlate``; gate-level simulation from random starts
     - bench passed (1a3a19f); gate-level simulation passes on the synthesized and the final netlist of the second full pass, from three random starts and from all ones (runs/second_full_pass.rst); passed
   * - R9
     - medium
     - An asynchronous core reset during a list write can change enable, write-enable or address inside the macro's window and corrupt another entry.
     - Every flop that drives the list SRAM, and the logic feeding them, is cleared at clock edges; address and data flops are not reset.
     - bench ``core_reset_axil`` (reset during a list write, every entry read back)
     - passed (1a3a19f)
   * - R10
     - medium
     - A core reset while a visibility is stalled drops TVALID before READY.
     - No logic change: ``core_rst_n`` is the ARESETn of both streams; the interface and integration notes say so.
     - bench ``core_reset_correlate`` (TVALID low during reset, no word of the cut fill after it, next fill complete)
     - passed (1a3a19f)
   * - R11
     - medium
     - A registered READY input repeats a visibility or a response.
     - READY inputs are not registered and drive the output stage's load enable.
     - bench ``backpressure`` (READY toggling every cycle on m_axis, B and R)
     - passed (1a3a19f)
   * - R12
     - medium
     - The plan's SRAM input hold budget is below the kit's tables, so one delay cell per input misses by 0.15 to 0.3 ns.
     - About two delay cells on each live SRAM input, placed in the channels and counted in the cell estimate.
     - hold at the slow and fast corners in the routed sign-off run; channel utilization in the floorplan check
     - open: the second routed sign-off run (runs/second_full_pass.rst) misses hold by 0.231 ns at the fast corner, 0.140 ns at the typical and 0.076 ns at the slow one; the worst endpoints are ingest's bank write-data registers, and at the slow corner the one miss is bank 2's A_DIN[0]. Only the 15 worst endpoints of each corner were read, so the SRAM inputs' hold slack is not known in full. The floorplan check does not yet measure the channels' utilization; the channels are now 150 um tall (runs/channels.rst).
   * - R13
     - medium
     - The SRAM supply pins are Metal4 stripes across the whole macro, so straps over one end leave the periphery unfed.
     - Metal5 VDD and VSS straps cross every macro over its periphery band and its array.
     - sign-off grid, macros and ir checks on the routed database
     - grid, macros and ir passed in the second routed sign-off run: static drop 0.095% on VDD and 0.075% on VSS (runs/second_full_pass.rst); passed
   * - C1
     - high
     - N = 16, L = 5: lane 0 owns slots 0 and 4 and gets 64 of 160 pairs; with read data unable to stall and only the pairing entry reserved, completed pairs overflow a short lane queue and a slot hangs or sums wrongly.
     - A pairing entry is reserved when its pair is offered, holds both words and stays reserved until its lane takes the pair, so a busy lane slows its own generator and never loses a pair.
     - bench ``lengths`` (L = 5 at N = 12, where lane 0 also owns slots 0 and 4); cycle model with L = 5 at N = 16 (runs/cycle_model.rst)
     - passed (1a3a19f)
   * - C2
     - high
     - An asynchronous reset clears the two sides of the handshake a fraction of a nanosecond apart, and a clock edge between them sees a false request; the same race can corrupt a list SRAM write.
     - Both resets also pass through plain two-flop synchronizers, whose outputs clear the handshake flops and the list unit at clock edges.
     - structure of ``xeng_reset_sync`` and ``xeng_list`` (no asynchronous reset on the handshake or list flops); zero-delay simulation cannot show the race
     - structural check passed (1a3a19f); the race itself cannot be shown in zero-delay simulation
   * - C3
     - medium
     - After an early TLAST the plan drops through the next TLAST, so one short fill also costs the following good fill.
     - An early TLAST discards only its own fill, and the next beat is beat 0; only beat 255 without TLAST and a core reset drop through the next TLAST.
     - bench ``framing`` (TLAST on beat 99 followed by a good fill that must appear)
     - passed (1a3a19f)
   * - C4
     - medium
     - A list entry rewritten during a fill changes the baseline of that fill without any sign at the output.
     - Clearing RUN stops at the next fill boundary and raises STATUS.IDLE; list writes are accepted only while IDLE, others get SLVERR and change nothing.
     - bench ``registers``
     - passed (1a3a19f)
   * - C5
     - medium
     - A core reset between an accepted AW and its W leaves a W beat that pairs with the next AW.
     - AW and W are accepted only together, in one cycle.
     - bench ``core_reset_axil`` (reset with only AW presented)
     - passed (1a3a19f)
