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
     - in part: the base's sign-off passes hold at every corner and in both modes (layout of 82b62ba, runs/layout_82b62ba.rst: +0.040 ns fast, +0.088 ns typical, +0.159 ns slow, the slow and typical worst at the list's write data to its A_DIN[10]). The floorplan check does not yet measure the channels' utilization; the channels are now 150 um tall (runs/channels.rst).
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
     - Both resets also pass through plain two-flop synchronizers, whose outputs clear the handshake flops and the list unit at clock edges. No flop with an asynchronous reset reaches the handshake, request or list flops through logic alone: the request flops load from copies of the AXI4-Lite READY flops that are cleared at clock edges, the outcome of each accepting edge is taken from the READY outputs by one flop per channel, and IDLE, the fill sequencing and the registers are cleared at clock edges.
     - ``make check-clears``: scripts/check_clears.tcl (no asynchronous reset on the handshake or list flops) and scripts/check_fanin.py (no asynchronously reset flop or reset port in their fan-in through logic), each failing on its bad copies; zero-delay simulation cannot show the race
     - both checks pass (82b62ba). The fan-in check failed on the RTL of c31a817 with 31 paths, among them ``write_ready`` and ``read_ready`` into the request flops and IDLE into the list request (runs/reset_crossing.rst)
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

Clock tree plan
---------------

The clock tree plan of the specification (Clock tree) was read by one reader who had no part in it, with the requirements, the plan and the tree scripts, and who measured the tree database of the closure run at the slow, typical and fast corners with placement-estimate parasitics.
Rows T1 to T12 are the findings.
Figures in the failing cases are that reader's, on the tree built by flow/cts.tcl before ``-dont_use_dummy_load`` and the macro clustering limits were set.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - T1
     - high
     - The insertion budget adds up to exactly 2.7 ns and the gated branch takes 0.77 ns against its 0.60. The latest sink, a dump output register behind its gate, is at 2.769 ns with the platform's clock wire estimate, and at 2.951 ns with 11% more wire resistance.
     - Budget each branch kind from measured stages with margin for extraction; take a stage out of the gated branches.
     - ``make check-clock-tree`` on the extracted slow SPEF of the routed database; runs/tree_on_global_routes.rst (estimate against extraction, balance on global routes)
     - in part: the check passes on the layout of 82b62ba (core_clk 2.229 to 2.656 ns, skew 0.428 ns, runs/layout_82b62ba.rst) with the tree flow that missed at 2.989 ns on the layout of c31a817; the budget and the gated branches are unchanged, so the margin of 44 ps follows the placement
   * - T2
     - high
     - The gates' clock pins arrive 0.6 to 0.8 ns before their registers, so every enable path loses that much. 45 of the 234 clock-gating checks have less than 0.31 ns of slack and would fail at 7.27 ns, which the ECO cannot mend by the tree.
     - Put the gates at leaf level with no tree below them, or compute the enables a cycle early.
     - gating setup in the sign-off at 7.58 ns and in the 7.27 ns report of each closure run
     - in part: the final pass delays the capture clock of the step gates that miss (flow/capture_skew.tcl), and both sign-offs pass every clock-gating check, the base at 7.58 ns and the ECO revision at 7.27 ns after its clock-buffer sizing (layout of 82b62ba, runs/layout_82b62ba.rst); the gates' position in the tree is unchanged
   * - T3
     - medium
     - ``axil_clk`` is balanced by mean at the slow corner only. At the fast corner the axil crossing registers come 0.23 to 0.33 ns before the core ones, and the axil insertion is 2.780 ns.
     - Balance on the crossing registers at all three corners, with delay stages that scale like the core tree.
     - crossing-register arrivals at each corner on the extracted SPEF; sign-off hold from axil to core at the fast and typical corners
     - open
   * - T4
     - medium
     - The balance is computed at the slow corner. Skew grows from 0.188 ns slow to 0.255 ns typical and 0.285 ns fast, since the ``sg13g2_buf_4`` delay cells scale differently from the long-wire tree stages. Hold is repaired at slow and fast only.
     - Balance on the worst corner's skew, or pad with stages of the branch's own kind; repair hold at the typical corner too.
     - clock check at all three corners; sign-off hold at all three corners
     - open: the post-route repair adds the typical corner
   * - T5
     - medium
     - The tree is built and balanced on the platform's clock wire estimate, which was not correlated with extraction on this tree; Metal3 to Metal5 estimates give 2.275 to 2.772 ns for its latest sink.
     - Correlate the estimate with the extracted tree sink by sink, and fix the clock layers.
     - correlation record in runs/ from the routed database
     - open
   * - T6
     - medium
     - The architecture's Metal4 and Metal5 trunk has no layer rule, trunk buffers are legalized away from their derived points (one 712 um segment), 33 clock nets have a load over 400 um from the driver, and the builder clustered gates and mouth buffers four to a cluster over up to 1.4 mm.
     - Fix the trunk and mouth buffers in place, route the trunk on Metal4 and Metal5 under a double-width rule, and give the builder macro clustering limits.
     - placement check of clock cells against their points; routed layer report of the trunk
     - in part: macro clustering limits of 8 within 60 um are set
   * - T7
     - medium
     - A bank's write clock hangs on its read-capture leaf, and the write-side launch registers in the south band arrive up to 0.085 ns earlier than A_CLK, which adds to the SRAM input hold requirement (R12).
     - Count the write-port skew in the SRAM hold budget.
     - sign-off hold at every bank's A inputs at all corners
     - open
   * - T8
     - low
     - B_CLK comes 9 to 12 ps after the bank's earliest read capture register, against the rule that an SRAM clock must not be later than its capture flops. The check does not test the rule.
     - State the rule as a window and add it to the check.
     - extended clock check with a bad input
     - open
   * - T9
     - medium
     - The clock check runs at the slow corner only, the tree stage saves a tree over the limits without failing, the mean used for the axil balance counted the gates' clock pins, and the builder's own latency balance found no paths (CTS-0179) without stopping the stage.
     - Fail the stage on the limits, run the check at all corners, leave gate pins out of the mean.
     - the check at each corner with a bad input
     - in part: gate clock pins are no longer counted as sinks
   * - T10
     - low
     - The specification's figures disagree with the scripts and the tree: delay-cell step, stages below a gate, gate delay (0.377 ns measured, 0.28 budgeted), the far pin's distance (3.26 mm).
     - Correct the specification to the measured figures.
     - review of the specification against the tree stage's log
     - in part: corrected in the specification with this run's figures
   * - T11
     - low
     - 126 floating dummy loads of the builder took fanout slots, so all bank clock pins went onto leaf nets; 42 clock cell inputs exceed 150 ps at the typical corner; the 150 ps clock-pin slew limit is not stated in the specification.
     - Build with ``-dont_use_dummy_load`` and state the limit.
     - sign-off electrical and clocks checks on the extracted database
     - in part: the tree is built without dummy loads, the specification states the 150 ps limit, and the base's sign-off passes electrical and clocks (layout of 82b62ba, runs/layout_82b62ba.rst: slew at the 9,794 register clock pins at most 69.5 ps at the typical corner; every fanout at most 8). The inputs of the clock cells themselves are not measured against 150 ps by any check.
   * - T12
     - low
     - Both modes hold ``scan_en`` constant, so its transitions are never timed by the sign-off, although a flow comment says the shift mode times them.
     - Time ``scan_en`` in a mode where it is free, or correct the comment.
     - sign-off shift mode with scan_en paths
     - open
