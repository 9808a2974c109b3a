Cycle model: fill time and pairing entries
==========================================

The cycle mode of the reference model runs the block cycle by cycle as the specification describes it under Normal operation, from ingest through fetch, the slot table, the lane generators, the resolver, the five-cycle bank pipeline and the lanes to the dump.
We ran it on the balanced list (station i with i+1 to i+8 mod 32, 256 baselines, 32 of them same-bank), once sorted by (A, B) and once shuffled, using the lists and samples of the ``balanced_sorted`` and ``balanced_shuffled`` test cases.
Each run has four fills with RUN set, ``m_axis_tready`` high and ingest keeping the next fill ready.
Every visibility that a run emits is compared with the case's expected words, so each figure comes from a run that lost no pair.
All figures below are model results, not RTL or bench measurements.

The table was made with ``python3 model/xeng_model.py --table``, which takes about 5 s on the 15-core build machine.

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
2        8    8    8    2,768     2,682     2,621   8.7        983      6              fail
2        8    8    12   2,540     2,505     2,540   9.4        354      7              fail
2        8    8    16   2,521     2,468     2,468   9.4        533      7              fail
2        12   12   8    2,750     2,709     2,713   9.0        1,194    8              fail
2        12   12   12   2,472     2,410     2,472   9.8        1,358    9              fail
2        12   12   16   2,492     2,395     2,446   9.9        1,325    9              fail
2        16   16   8    2,736     2,702     2,689   9.0        979      8              fail
2        16   16   12   2,444     2,374     2,345   10.2       1,093    10             fail
2        16   16   16   2,446     2,375     2,344   10.3       1,039    11             fail
2        20   20   8    2,782     2,681     2,736   9.1        1,031    8              fail
2        20   20   12   2,425     2,438     2,425   10.4       1,215    11             fail
2        20   20   16   2,495     2,416     2,424   10.5       1,257    12             fail
2        24   24   8    2,732     2,740     2,713   9.1        1,024    9              fail
2        24   24   12   2,468     2,504     2,419   10.3       1,306    11             fail
2        24   24   16   2,501     2,486     2,418   10.4       1,295    11             fail
3        8    8    12   2,350     2,387     2,369   10.1       82       7              fail
3        8    8    16   2,448     2,416     2,448   10.2       66       7              fail
3        12   12   12   2,212     2,178     2,147   11.1       142      10             pass
3        12   12   16   2,184     2,164     2,128   12.3       155      11             pass
3        16   16   12   2,216     2,190     2,161   11.2       146      12             pass
3        16   16   16   2,185     2,179     2,104   12.8       178      14             pass
3        20   20   12   2,235     2,232     2,208   11.5       146      13             pass
3        20   20   16   2,185     2,193     2,106   13.5       171      14             pass
3        24   24   12   2,241     2,237     2,178   11.4       116      13             pass
3        24   24   16   2,167     2,183     2,116   13.3       110      14             pass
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

With three reads per queue and cycle, refusals fall below 180 a fill and N = 12 to 24 meet 2,360 with about 120 to 180 cycles to spare.
N = 8 still fails with both E, because a lane with two slots often has both of them waiting for their last pairs, the dump and the next fetch at the same time, and the generator then has nothing to offer.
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

The model has not been compared with the RTL or the bench.
Only the balanced list was used for the limit, and only four fills of each order.
