XENG specification
==================

XENG is one sub-band cross-correlator of the array's correlator ASIC.
Each fill brings one frequency channel, 64 complex samples from each of 32 stations, and XENG correlates a programmed list of up to 256 station pairs (baselines) on it.
Each baseline gives one complex visibility a fill, V(A, B) = sum over t of x_A(t) conj(x_B(t)), which leaves on a 64-bit AXI4-Stream to the long-term integrator.
The block is built in IHP SG13G2 as one flat level, ``xeng``, with nine kit SRAMs.
Its planned size was about 33,000 standard cells and was corrected by trial synthesis to 65,225 cells at N = 12 (see Sizes).
It closes at 132 MHz (7.58 ns) and is then raised to 137.5 MHz (7.27 ns) by timing ECO rounds on the frozen database.

The ports, registers and the outcome of every meeting of requests are given in the interface note (interface.rst).
This note gives the data formats, the units and their pipeline, the sizes and margins, the clocks and resets, the floorplan and the power grid.

Data formats
------------

* A sample is 8-bit real and 8-bit imaginary, two's complement, {imag, real} in 16 bits.
* A buffer word is 32 bits and holds two consecutive samples of one station, {x(2p+1), x(2p)}, so a station's fill is 32 words.
* Word p of station s is stored in bank (s + p) mod 8 at word address {half, s div 8, p}: one bit of buffer half, two bits of station group and five bits of time pair.
  The skew spreads every station over all eight banks, so a list in any order draws on every bank.
  Stations A and B share a bank on every word exactly when A = B mod 8, and such a baseline is called a same-bank baseline.
* Ingest beat k of a fill carries time pair p = k div 8 and stations 4m to 4m+3 with m = k mod 8, one word each.
  Its four words go to four different banks, (4m + j + p) mod 8 for j = 0 to 3, and within a time pair consecutive beats alternate between the two groups of four banks.
* A list entry is 16 bits: station A in [4:0], station B in [9:5], flags in [15:10].
* A visibility word is real sum [23:0], imaginary sum [47:24], list index [55:48], fill sequence number [63:56].
* Each product component fits 17 bits, the sum of a sample's two components 18 bits, and 64 samples 24 bits, so the 24-bit accumulators cannot overflow (``|V|`` is at most 64 x 2 x 128 x 128 = 2^21 in each part).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - clock
     - job
   * - ``xeng_ingest``
     - core
     - s_axis slave, input register at the west edge, framing checks, write address and half selection, write pipeline to the eight bank write ports, half states
   * - ``xeng_axil``
     - axil
     - AXI4-Lite slave front end, passes each access to the core domain by a toggle handshake
   * - ``xeng_regs``
     - core
     - control and status registers
   * - ``xeng_list``
     - core
     - list SRAM behind ``xeng_sram_1p``, fetch in list order, AXI4-Lite list access in free cycles
   * - ``xeng_slots``
     - core
     - fill sequencing, slot table of N baselines in flight, one word-pair generator for each lane, pairing-entry reservation
   * - ``xeng_resolver``
     - core
     - split of each word pair into reads, eight bank queues, one issue per bank and cycle
   * - ``xeng_bank`` (x8)
     - core
     - channel-buffer SRAM behind ``xeng_sram_2p``; port A writes, port B reads; read capture register next to the macro
   * - ``xeng_gather``
     - core
     - gather input registers, tag pipeline, pairing buffer, one complete pair a cycle to each lane
   * - ``xeng_lane`` (x4)
     - core
     - eight 8 x 8 multiplies, their sum, and a 24-bit real and imaginary accumulator for each slot of the lane
   * - ``xeng_dump``
     - core
     - visibility selection, fill ordering, m_axis master with a skid buffer
   * - wrappers
     -
     - ``xeng_sram_2p``, ``xeng_sram_1p``, ``xeng_clock_gate`` (sg13g2_slgcp_1), ``xeng_reset_sync``

Normal operation
----------------

Ingest fills one half of every bank while the correlator reads the other half.
A half becomes full when the last write of its fill has left the write pipeline.
It is released back to ingest ``QUEUE_DEPTH`` + 2 cycles after the last word pair of its fill is accepted into the bank queues, by which time its last read has been captured.
Both sides take the halves in strict alternation, starting with half 0 after a core reset.

When RUN is set, a full half is waiting and every list entry of the previous fill has been handed to a slot, a new fill starts.
It latches L from LIST_LENGTH and takes the next fill sequence number.
Fetch then reads list entries 0 to L-1 in order and hands each to the lowest-numbered free slot.
A slot holds stations A and B, the list index, the fill, a word-pair counter and a completion counter.
A baseline starts at word p0 = index mod 8 and steps p modulo 32, so slots that start together use different banks.

Slot s belongs to lane s mod 4, which is why N is a multiple of 4.
Each lane has one generator, which offers one word pair a cycle, taking the lane's active slots in turn.
An offer carries a pairing entry of its lane, reserved when the offer is made, so every pair that enters the queues already owns the entry in which its two words will meet.

The resolver puts the A read of an offered pair into bank queue (A + p) mod 8 and the B read into queue (B + p) mod 8 in the same cycle, or neither.
An autocorrelation word (A = B) needs one read, which serves both operands.
The four offers are taken in lane order starting from a lane that rotates each cycle.
An offer is accepted when each queue that it targets has room for its reads after the reads of every offer before it in that order, accepted or not, and no queue takes more than three reads in one cycle.
Counting the refused offers too makes the four checks independent of each other, so they are made side by side instead of in a chain of four, at a cost of about 15 to 60 cycles a fill in the cycle model.
Room is counted from the queue's occupancy at the start of the cycle, in which the reads of the previous cycle's refused offers count as well, so the room for the next cycle follows from the offers and not from the accept.
A refused offer stays and is offered again in the next cycle.
The plan allowed two reads a queue and cycle, but every generator and every lane runs at exactly the peak rate, so a refused offer is a cycle lost for good, and the cycle model shows that two reads cost 250 to 340 cycles a fill and miss 2,360 at every N (runs/cycle_model.rst).
Three reads a queue and cycle meet it at N = 12 to 24.

Each bank queue holds Q entries, the smallest multiple of 3 not below N (Q = N at N = 12 and 24).
A queue is kept as three interleaved classes by position mod 3, so the up to three reads that it takes in a cycle always go to different classes and each stored entry has a single write bus.
Because every queued read already owns its pairing entry, every entry is eligible, and each bank issues the oldest entry of its queue every cycle.
The queues are therefore first-in first-out, and no read can wait for another, so the resolver cannot deadlock.
The accept, the room update and the issue choice complete in one cycle.
The accepted reads are written into the queues in the next cycle from a copy of the offers, which keeps the write decode off the accept chain, and a read whose queue holds nothing else issues straight from that write stage, so the copy adds no cycle to the issue.

Read data reaches the pairing buffer five cycles after issue, with no stall on the way:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - place
   * - E1
     - issue register (address, tag)
     - resolver, spine
   * - E2
     - SRAM address capture
     - inside the macro
   * - E3
     - read capture
     - bank channel, within about 50 um of the DOUT pins
   * - E4
     - gather input register
     - top of the south band
   * - E5
     - pairing-buffer write
     - pairing buffer

Each read carries its lane, its entry and its role (A, B or both), so the entry knows which half holds which operand whichever read arrives first.
A pairing entry stores both words and stays reserved until its lane takes the pair.
Each lane takes one complete pair a cycle, taking its complete entries in turn, so a lane that owns more slots than the others slows its own generator through its entries and never loses a pair.

A lane forms the four 8 x 8 products of each of the pair's two samples in one pipeline stage, the conjugate product of the pair (a 19-bit real and imaginary sum) in the next, and adds it to its slot's accumulator in a single-cycle add in the third, so consecutive pairs of one slot need no bypass.
Each accumulator is held as a 12-bit low half, a 12-bit high half and the carry out of the low half's last add, which the high half takes in at the slot's next add, so the add in that cycle is 12 bits long.
The accumulator's value is {high + carry, low}, which the dump reads once the slot's 32 pairs are in.
The first pair of a baseline loads the accumulator instead of adding, so no stale sum survives a reset.
Each slot's accumulator sits behind its own clock gate.

When a slot's 32 pairs are in, the dump reads its accumulator and frees the slot.
The dump emits all visibilities of fill f before any of fill f+1, in completion order within a fill, and raises TLAST on the last one.
A fill with L = 0 emits nothing, releases its half as soon as it starts and still advances the fill sequence number.

Throughput
----------

Peak is four word pairs a cycle, eight reads on eight banks, so 256 baselines need 2,048 cycles.
The specification allows 2,360 cycles for a list that draws equally on every bank with at most one baseline in eight on a single bank, counted over the whole list and in any positions, which leaves 13% for conflicts, same-bank pairs and pipeline fill.
The bench figure ``fill_cycles`` is the largest number of core cycles between consecutive TLAST words while ingest keeps the next fill ready and ``m_axis_tready`` is high, and from the first fill's last ingest beat to its TLAST.

The cycle mode of the reference model (``model/xeng_model.py``) follows the rules above cycle by cycle and gives ``fill_cycles`` for N, Q and the pairing entries.
Its results at N = 8 to 24 are in runs/cycle_model.rst.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - reason
   * - ``BASELINES_IN_FLIGHT`` (N)
     - multiple of 4, 8 to 24
     - slots, lane ownership; set from the trial synthesis
   * - ``QUEUE_DEPTH`` (Q)
     - N rounded up to a multiple of 3
     - bank queue depth, three classes of Q/3 entries
   * - ``PAIR_ENTRIES`` (E)
     - 12 a lane (P = 48)
     - an entry is held 9 to 12 cycles on average, so a lane at one pair a cycle keeps 10 to 11 busy (runs/cycle_model.rst)
   * - bank pipeline
     - 5 cycles
     - E1 to E5 above

Area grows with N through the slot table, the queues (8Q entries) and the accumulators (48N bits).
The pairing buffer (4E entries of 64 bits), the 32 multipliers and the bank pipelines are fixed.

The first plan put the block at about 33,000 standard cells.
Trial synthesis at N = 16 gave 84,147 cells, and at N = 12, the smallest N that meets 2,360 cycles a fill, 65,225 cells (buffers and ties aside, runs/synthesis_n12.rst).
The planned size is therefore corrected to 65,225 cells, and the size check holds the netlist to 66,000.
Most of it is fixed by the architecture rather than by N, as the count by unit of the same RTL shows (``make cell-count``, hierarchy kept, so the total differs a little from the flat count):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what takes them
   * - ``xeng_gather``
     - 25,087
     - pairing buffer, 48 entries of two 32-bit halves, each half written from any of the eight banks
   * - ``xeng_lane`` (4)
     - 18,428
     - the 32 multipliers and the accumulators
   * - ``xeng_resolver``
     - 10,308
     - eight bank queues of 12 reads with their write and issue selects
   * - ``xeng_slots``
     - 2,236
     - slot table and generators
   * - ``xeng_ingest``, ``xeng_dump``, other units
     - 4,188
     - staging, output skid, registers, clock gates and wrappers
   * - all
     - 60,247
     -

No unit can shrink by a parameter alone while the fill time is met.

Clocks, resets and test
-----------------------

``core_clk`` and ``axil_clk`` come from one source, ``axil_clk`` being ``core_clk`` divided by two outside the block with aligned rising edges.
Both are created on their ports, and paths between them are timed as ordinary single-cycle paths.
The ``axil_clk`` tree is balanced to the ``core_clk`` tree at the crossing registers.

All control and status registers live in the core domain.
The AXI4-Lite front end passes each access across with a toggle handshake.
The handshake flops on both sides, and all logic that drives the list SRAM, are cleared at clock edges by synchronized copies of both resets, because an asynchronous clear of two flops on different clock leaves can leave them apart for a fraction of a nanosecond, in which a clock edge would see a false request.
Data and address registers of the crossing and of the list SRAM have no reset.
The other flops of each domain are reset asynchronously and released through the domain's reset synchronizer.

Full scan uses eight chains, swapped and stitched by location in the flow.
Chains 0 to 6 carry core flops and chain 7 the axil flops, so no chain changes clock, and no chain ends on a synchronizer's first stage.
``scan_mode`` makes each reset synchronizer pass its reset port straight through, and ``scan_en`` drives the clock gates' test enable.
The SRAMs are not scanned.
Their BIST ports are tied off in the wrappers, byte masks are tied to all ones, and A_DLY and B_DLY are tied high as the datasheet requires.

Clock tree
----------

The chip's clock buffer drives ``core_clk`` from off the southwest corner, while the sinks spread over the whole core: 9,712 registers, 234 clock gates and 17 SRAM clock pins.
The far bank's clock pin (bank 7, A_CLK) lies 3.26 mm from the clock pin by Manhattan distance.
Insertion must be at most 2.7 ns and skew at most 0.6 ns at the slow corner, counted to every register and SRAM clock pin. Every clock net has a fanout of 8 at most, as the kit's Liberty sets, and clock-pin slew is at most 150 ps at the typical corner.

The tree is built in these stages:

#. A trunk of ``sg13g2_buf_16``, one every 400 um at most, runs north from the pin and then east to the centre of the ungated sinks, about 1.37 mm.
#. The SRAM clock pins leave the clock net, and each channel's registers hang on an ``sg13g2_buf_16`` at the channel's mouth, since a branch from the band below a bank would have to cross it.
#. The tree builder (TritonCTS) builds a tree below the trunk's end, below each channel's mouth buffer, below every clock gate and on ``axil_clk``, with buffers at most 400 um apart and leaf clusters of at most 8 sinks within 60 um. It uses the platform's clock wire estimate (2.49 ohm and 0.145 fF per um). Over run E's routed tree that estimate and the extraction differ in the mean arrival by 0.16 ns (2.665 against 2.509 ns) and far more branch by branch: estimate minus extraction runs from -0.28 to +0.32 ns over the sinks, with a correlation of 0.33 (runs/tree_on_global_routes.rst).
#. A net that the builder leaves with more than 8 loads gets copies of its driver, each driving up to 8 of them, so that no load moves a stage deeper.
#. Each bank's clock pins hang on a leaf of its channel's tree, and the list SRAM's beside the registers wired to its port.
#. The builder balances each tree on its own, so the channel trees, the gated branches and the SRAM pins end at different latencies. Delay cells (``sg13g2_buf_4``) go in front of the highest clock cell whose whole subtree ends early, and in front of single early sinks, until every sink is within one delay cell of the latest.
#. ``axil_clk`` gets ``sg13g2_buf_4`` at its root until its registers' mean arrival meets ``core_clk``'s, since the two clocks are timed against each other as single-cycle paths.

The insertion budget follows the stages at the slow corner.
A buffer stage of the tree takes 0.10 to 0.30 ns at these lengths, and a clock gate 0.38 ns into the tree below it (closure run, placement parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - basis
   * - port and trunk to the centre
     - 0.90
     - pin 0.08 to 0.19 ns, then four ``sg13g2_buf_16`` at 0.15 to 0.30 ns each with their wire
   * - distribution from the centre to a leaf buffer
     - 1.15
     - up to 2 mm from the centre to the far corners, five to six stages
   * - clock gate and its own tree
     - 0.60
     - gate 0.38 ns, then two stages to at most 64 registers; measured 0.77 ns
   * - total
     - 2.65
     - measured on the latest sink, a gated dump register: 0.89, 1.11 and 0.77, 2.77 ns

The gated branch takes 0.17 ns more than its budget, so the latest sink misses 2.7 ns by about 0.07 ns before extraction, and the plan leaves no margin for it (doc/design_review.rst, T1).
The gate position also costs the enable paths (T2).
Skew is the spread left by the balance, one delay cell of 0.12 to 0.18 ns, plus what the estimate misses against the extracted parasitics; on run E the second part took the balanced 2.548 to 2.731 ns to 2.306 to 2.989 ns once routed.
The branches that the route moves most are the long nets of the trunk tree's last level, one ``sg13g2_buf_16`` with six to eight loads over 600 to 1,500 um.
Balancing again on the global routes' parasitics, which track the extraction with a correlation of 0.85, brought one routed trial to 2.227 to 2.738 ns (skew 0.511 ns), but the balance does not converge while those nets' routes change from one global route to the next (runs/tree_on_global_routes.rst); the tree's structure has to shorten them first.
The tree is judged by ``scripts/check_clock_tree.tcl`` on the extracted slow-corner SPEF over every register and SRAM clock pin.
On the layout of the RTL of 82b62ba the same tree flow gave 2.229 to 2.656 ns and 0.428 ns of skew, within both limits (runs/layout_82b62ba.rst), so the result follows the placement and its 44 ps of margin is not a property of the flow.

Closure
-------

The routed database is repaired on its own extraction (flow/post_route.tcl), and the ECO rounds repair in the same way (flow/eco_round.tcl).
The extraction uses the kit's nominal rules, with every capacitance 12% higher at the slow corner and 12% lower at the fast corner, as the sign-off scales its parasitics.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - hold, base and ECO
     - 50 ps beyond the 50 ps hold uncertainty
     - new cells are timed on placement estimates until the last extraction, and the reroute moves the wires beside them; a margin of 30 ps has been seen to leave nothing at sign-off
   * - setup, base
     - 50 ps
     - the same estimates, on paths of resized cells
   * - setup, ECO
     - 30 ps
     - an ECO round changes fewer cells, and each one counts against the 3% budget
   * - slew and capacitance
     - none
     - judged on the extraction itself, not on an estimate

Before any repair, the tree's balance pads, which the balance placed on placement estimates, are judged on the extraction (flow/clock_trim.tcl).
A pad on the launch clock path of a path with less than 0.3 ns of setup slack, the headroom that the ECO's period takes, is taken out where the worse of setup into and out of its registers gains and no sink comes earlier than the tree's earliest sink before the trim, so that the skew does not grow.
``axil_clk`` loses root delay cells while its sinks arrive after 2.6 ns and its mean arrival stays within 50 ps below ``core_clk``'s.
Pads above late ``core_clk`` sinks are left in place: taking them out brings most late sinks before 2.85 ns, but the router then routes the merged clock nets again from scratch, and one of them went round the dense corner beside bank 4 and put two gated branches at 3.5 ns (runs/post_route_fourth_pass.rst, run D).
The hold that this costs is repaired by the steps that follow.

Every net that breaks the slew or capacitance limit on the extraction is given a strong buffer (sg13g2_buf_16) at its driver.
Where a strong buffer drives it already, its wire is what is slow, and the loads that break the limit get a repeater (sg13g2_buf_8) half way between the driver and their centre (flow/repeaters.tcl).
The placement-based slew repair (repair_design) is not run on the routed database: it judged nets on estimates that the extraction does not bear out, and its buffers in the dense corner beside bank 4 kept the reroute from converging (runs/post_route_third_pass.rst).
The post-route stage then extracts its reroute in a second pass and repeats the buffering, the setup sizing and the hold repair on it, because rerouted nets are known only once extracted: the first pass's sizing is judged on the wires of the old cells, and its reroute lengthened the nets of the worst paths (runs/post_route_third_pass.rst).
New and resized cells are legalized with two free sites on each side (flow/padding.tcl), so that the router reaches their pins.
The leaf delays that mend skew-caused hold are refused where the leaf's registers would see the clock later than 2.65 ns at the slow corner, 50 ps inside the insertion limit.

A final pass (flow/final_pass.tcl) follows the post-route stage and reads that stage's own extraction, after its last reroute.
Every signal net with a pin within 2% of its slew or capacitance limit at any corner gets the same strong buffer or repeater; the pins are read from the full ``report_check_types`` listing, since its ``-violators`` form left out SRAM outputs that broke their capacitance limit (flow/electrical.tcl).
An endpoint with less than 30 ps of setup slack gets its capture clock delayed: small buffers (sg13g2_buf_1) go one at a time between the clock pin of its register or clock gate and the clock net, while setup there gains, the paths that the cell (or the registers below a gate) launches keep 30 ps, hold into the cell and those registers keeps 50 ps at every corner, no sink comes after 2.65 ns and the clock-pin slew stays within 150 ps (flow/capture_skew.tcl).
The slots' step clock gates are the case it is for: their clock pins sit high in the tree, 0.88 ns before the gated offer registers that launch their enables (review item T2).
In the final database 5 cells carry 5 such buffers (runs/layout_82b62ba.rst).

An ECO round keeps the tree's topology and sizes clock buffers instead (flow/clock_skew.tcl): a pad on the launch clock path of a failing endpoint becomes stronger and the last buffer before its capture weaker, where the worse of setup into and out of the registers below gains, hold into them keeps its margin, no sink arrives after 2.65 ns or before the tree's earliest sink, the slew at the clock pins stays within 150 ps at every corner, the slow one included, and neither of the buffer's nets spans more than 300 um, since a resized cell's nets are routed again.

The base keeps no setup margin beyond these for the ECO.
At 7.27 ns the final base misses by 0.267 ns at 125 endpoints in the flow's extraction, and the three ECO rounds, each sizing pass timed on the extraction with no pin swaps (flow/eco_round.tcl), end at +0.014, +0.044 and +0.044 ns (runs/layout_82b62ba.rst). On the layout of c31a817 the same rounds went from -0.266 ns to -0.069, -0.009 and +0.031 ns (runs/eco_estimate.rst). The last endpoints are the class gates of the resolver's queue 1 and the clock gates of the slots' steps, whose capture clock the ECO may not delay.

