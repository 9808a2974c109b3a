Cycle model: fill time and pairing entries
==========================================

The cycle mode of the reference model runs the block cycle by cycle as the specification describes it under Normal operation, from ingest through fetch, the slot table, the lane generators, the resolver, the five-cycle bank pipeline and the lanes to the dump.
We ran it on the balanced list (station i with i+1 to i+8 mod 32, 256 baselines, 32 of them same-bank), once sorted by (A, B) and once shuffled, using the lists and samples of the ``balanced_sorted`` and ``balanced_shuffled`` test cases.
Each run has four fills with RUN set, ``m_axis_tready`` high and ingest keeping the next fill ready.
Every visibility that a run emits is compared with the case's expected words, so each figure comes from a run that lost no pair.
All figures below are model results, not RTL or bench measurements.

The table was made with ``python3 model/xeng_model.py --table`` at commit ab9f05d, which takes about 3 s on the 15-core build machine.
Since that commit the model follows the resolver's accept rule of the RTL: each offer's reads count against the room of the offers after it whether it is accepted or not, and room counts the previous cycle's refused reads too.
Against the earlier rule, which counted only accepted reads, this moves the figures by up to 60 cycles a fill, and N = 8 with E = 12 now passes the model by 5 cycles.

Results
-------

``sorted`` and ``shuffled`` are ``fill_cycles`` as the bench defines it, the larger of the first fill's time from its last ingest beat to its TLAST and the largest interval between consecutive TLAST words.
``steady`` is the largest TLAST interval of the two lists alone.
``mean hold`` is the number of cycles from the reservation of a pairing entry to the lane taking its pair.
``refused`` counts refused offers per fill, a refusal repeated in the next cycle counting again.
``inserts`` is the number of reads that one bank queue can take in a cycle.
The plan allowed two, and the rows with two are kept because they are the reason the specification now allows three.

=======  ===  ===  ===  ========  ========  ======  =========  =======  =============  ======
inserts  N    Q    E    sorted    shuffled  steady  mean hold  refused  deepest queue  result
=======  ===  ===  ===  ========  ========  ======  =========  =======  =============  ======
2        8    8    8    2,743     2,751     2,691   8.7        1,214    7              fail
2        8    8    12   2,557     2,514     2,544   9.4        680      7              fail
2        8    8    16   2,550     2,499     2,499   9.5        711      7              fail
2        12   12   8    2,787     2,718     2,762   9.0        1,330    8              fail
2        12   12   12   2,549     2,443     2,471   9.7        1,556    8              fail
2        12   12   16   2,476     2,471     2,476   9.7        1,445    8              fail
2        16   16   8    2,731     2,715     2,709   9.0        1,054    8              fail
2        16   16   12   2,432     2,448     2,370   10.1       1,163    10             fail
2        16   16   16   2,367     2,441     2,381   10.2       1,120    10             fail
2        20   20   8    2,823     2,712     2,823   9.1        1,199    9              fail
2        20   20   12   2,502     2,448     2,479   10.2       1,376    11             fail
2        20   20   16   2,531     2,408     2,454   10.4       1,462    11             fail
2        24   24   8    2,740     2,794     2,740   9.0        1,155    9              fail
2        24   24   12   2,532     2,484     2,484   10.2       1,424    12             fail
2        24   24   16   2,524     2,489     2,489   10.2       1,425    11             fail
3        8    8    12   2,425     2,413     2,425   10.1       81       7              fail
3        8    8    16   2,400     2,426     2,328   10.5       94       7              fail
3        12   12   12   2,226     2,171     2,164   11.2       159      10             pass
3        12   12   16   2,172     2,146     2,106   12.2       165      11             pass
3        16   16   12   2,216     2,201     2,172   11.2       154      11             pass
3        16   16   16   2,183     2,187     2,108   12.7       176      13             pass
3        20   20   12   2,235     2,243     2,225   11.5       154      13             pass
3        20   20   16   2,184     2,188     2,122   13.4       189      14             pass
3        24   24   12   2,241     2,242     2,190   11.4       128      13             pass
3        24   24   16   2,167     2,183     2,112   13.4       130      15             pass
=======  ===  ===  ===  ========  ========  ======  =========  =======  =============  ======

With two reads per queue and cycle, as the plan had it, no N and no E meets 2,360 cycles.
The best case is N = 16 with E = 12 or 16, at 2,444 cycles sorted and 2,374 shuffled.

Where the cycles go
-------------------

Each lane generator offers at most one pair a cycle and each lane takes at most one, and four lanes at that rate are exactly the peak of 2,048 cycles a fill.
A cycle in which a generator's offer is refused is therefore never made up later.
The refusals come from the limit of two reads per queue and cycle, because four offers put eight reads on eight queues and three of them often land on one queue.
Room in the queues is not the limit, since no queue ever held more than 12 reads at Q = N.
At N = 12 to 24 about 1,000 to 1,350 refused offers a fill cost roughly 250 to 340 cycles.

With three reads per queue and cycle, refusals fall below 190 a fill and N = 12 to 24 meet 2,360 with about 120 to 190 cycles to spare.
N = 8 passes the model with E = 12 by only 5 cycles and fails with E = 16, because a lane with two slots often has both of them waiting for their last pairs, the dump and the next fetch at the same time, and the generator then has nothing to offer.
On the sorted list with E = 16 and three inserts, ``--case`` counts 6,838 generator cycles without an active slot at N = 8 against 1,204 at N = 16, over four fills.

In most runs the first fill sets ``fill_cycles``, up to about 150 cycles above the largest steady interval and 30 to 100 above it with three inserts.
The first fill has the pipeline ramp, and its tail shares the lanes with the start of the next fill.

Pairing entries
---------------

We recommend E = 12 entries per lane (P = 48).

* An entry is held at least 7 cycles (resolver, queue and the five-cycle bank pipeline).
  At E = 12 the mean hold is 9.4 to 11.5 cycles, so a lane taking one pair a cycle keeps 10 to 11 entries busy.
* E = 8 (P = 32) holds each lane to about eight pairs in nine cycles and costs 230 to 340 cycles a fill against E = 12.
* E = 12 covers the mean hold with a small spread.
  With two inserts E = 16 gains at most 20 cycles over it.
* With three inserts E = 16 gains 30 to 60 cycles over E = 12, for a third more pairing buffer (at least 1,024 more flops over the four lanes).
  We would only take it if the margin at the chosen N turns out too thin once the RTL has been checked against the model.

The deepest queue stays at 14 reads or fewer in every run, so Q = 16 would serve N = 20 and 24 as well.
At N = 24, E = 12 and three inserts, Q = 12 gives the same ``fill_cycles`` as Q = 24 for both lists (``--case tests/cases/balanced_sorted --slots 24 --queue-depth 12 --pair-entries 12 --inserts 3``, and the same for the shuffled case).

One lane with two baselines
---------------------------

With L = 5 at N = 16, entries 0 to 4 go to slots 0 to 4, and lane 0 owns slots 0 and 4.
Lane 0 then takes 64 pairs while the other lanes take 32.
The model emits all 20 visibilities of four fills correctly, and lane 0 simply finishes later than the others.

=====  ============================  ======================
L      first fill (cycles)           largest interval
=====  ============================  ======================
1      48                            256
4      56                            256
5      93                            256
8      88                            256
=====  ============================  ======================

L = 5 takes about as long as L = 8, where every lane has two baselines, because the busiest lane sets the time.
The intervals of 256 cycles are the ingest rate of one beat a cycle, which bounds every short list.

Latencies assumed
-----------------

The specification leaves some latencies open, and the model uses the following.

* A half is full 3 cycles after its last beat is taken (input register, write register, SRAM write).
* A fill starts in the cycle its half is full, provided every entry of the previous fill has been handed to a slot.
* The first list entry reaches a slot 2 cycles after the fill starts (list SRAM read and its output register), and one more follows in each cycle in which a slot is free.
  A slot offers pairs from the cycle after it is handed its entry.
* A generator's offer is registered, so the resolver sees it the cycle after the pairing entry is reserved.
  An accepted read can issue in the next cycle.
* The pair is in the pairing buffer 5 cycles after its later read issues, and the lane can take it in that cycle.
  The entry can be reserved again in the next cycle.
* The lane forms the products in the next cycle and updates the accumulator in the one after.
  The dump sees the slot complete one cycle later, and its word is on ``m_axis`` in the following cycle, in which the slot can take a new entry.
* A half is released 3 cycles after the last read of its fill issues, once that read has been captured at the bank.

One baseline alone therefore takes 48 cycles from the last ingest beat to its TLAST, 32 offers and 16 cycles of pipeline, and a full list cannot take less than 2,064.

Not checked
-----------

The model has been compared with the bench's ``workload`` run only at N = 12 (commit ab9f05d), where the bench gives 2,269 cycles against the model's 2,226, and with a scratch copy of the RTL at N = 8, where the bench gives 2,528 against 2,355 (runs/synthesis_n12.rst).
The RTL's lanes have one pipeline stage more than the model assumes (products, pair sum, accumulate) and its queues count room a cycle later, which accounts for part of the difference.
Only the balanced list was used for the limit, and only four fills of each order.
