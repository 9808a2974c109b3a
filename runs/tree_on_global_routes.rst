The clock tree balanced on global routes
========================================

The clock check fails on both signed-off revisions: core_clk insertion 2.306 to 2.989 ns, skew 0.682 ns, against 2.7 and 0.6 ns (runs/signoff_clean_7a9c6ea.rst).
This record finds why the balance of flow/cts.tcl leaves that spread, and balances the tree on the global routes instead in four trials (1, 1b, 2 and 3).
The trials ran on copies of run E's databases in build folders of their own; the signed-off databases and their flow (7a9c6ea) are unchanged.

Where the spread comes from
---------------------------

scripts/clock_paths.tcl writes, for each clock sink, its arrival at the slow corner and the clock cells on its path with their output arrivals; scripts/clock_compare.py compares two such files over the sinks whose clock path is the same in both.
Each row below is one tree read under two kinds of parasitics (run E's databases, flow of 7a9c6ea). scripts/clock_compare.py stops on a line that it cannot read (tried on a file of two fields), and scripts/clock_paths.tcl on a clock net without a driver or a missing SPEF.

.. code-block:: text

   tree               A                         B                                 core_clk A    core_clk B    corr.  B - A: min    5%  median    95%    max
   final.odb          placement estimate        sign-off slow SPEF                2.555-2.892   2.306-2.989   0.325  -0.317 -0.285 -0.171 +0.047 +0.276
   global_route.odb   global routes             detailed route (route.odb),       2.207-2.689   2.308-2.981   0.851  +0.033 +0.059 +0.104 +0.228 +0.379
                                                flow's slow extraction
   route.odb          flow's slow extraction    final.odb, sign-off slow SPEF     2.308-2.981   2.306-2.989   0.998  -0.056 -0.002 +0.001 +0.007 +0.057

The tree stage balanced its sinks to 2.548 to 2.731 ns on the placement estimate (cts.odb).
That estimate times every clock wire at the platform's 2.49 ohm and 0.145 fF per um; the routed wires are on Metal3 to Metal5 with their own detours, and over the same tree the two agree with a correlation of only 0.33.
The balance pads (``clock_pad_*``) therefore went in front of branches that the estimate had early and the routes made late.
The global routes' parasitics track the detailed route's extraction far better (0.85), read 0.03 to 0.38 ns early, and the stages after routing leave the tree as routed (0.998).

The stages whose delay the detailed route moved most against the global routes are on long nets of one ``sg13g2_buf_16`` with six or seven loads:

.. code-block:: text

   +0.180 ns  clkbuf_7_98__f_core_clk_tap_regs (6 loads) at 1497,737 -> clkbuf_leaf_223_core_clk_tap_regs at 1573,948: 0.179 -> 0.359 ns
   +0.137 ns  clkbuf_4_14__f_core_clk_tap (7 loads) at 1550,963 -> clock_pad_218 at 1609,669: 0.311 -> 0.448 ns
   +0.133 ns  clkbuf_4_14__f_core_clk_tap (7 loads) at 1550,963 -> u_gather.g_lane\[3\].g_entry\[4\].g_half\[1\].u_gate.u_cell at 1880,676: 0.388 -> 0.521 ns

On route.odb those nets span 940 and 964 um (half-perimeter of their pins); ``clknet_4_11__leaf_core_clk_tap`` spans 1,540 um.
The tree builder's last level of the trunk tree drives its leaf clusters over such spans, so a change of layers or a detour on one of them moves a whole branch by 0.1 to 0.2 ns.
The specification had called the platform's clock wire estimate close to the extracted figures; over this tree it is 0.16 ns late in the mean (2.665 against 2.509 ns) and wrong by -0.28 to +0.32 ns sink by sink, and doc/specification.rst (Clock tree) now says so.

The trials
----------

Each trial balances the tree again on global-route parasitics (flow/clock_route_balance.tcl of the trial commits).
A round reads the sink arrivals on the current global routes; takes out the deepest balance pad above each sink later than 2.45 ns where every sink below it stays at 2.20 ns or later; puts ``sg13g2_buf_4`` pads in front of each subtree that ends at least one pad (0.18 ns) before the target, as flow/clock_balance.tcl does on the estimate; legalizes, and routes the whole block again.
Three rounds at most. Trials 2 and 3 also refuse a change that takes the worse of setup into and out of the moved registers below 50 ps where it was above, trying each child instead, and take out axil_clk's root delays while its sinks are after 2.45 ns and its mean stays within 50 ps below core_clk's.
The commands: ``make build/flow/global_route.odb`` in a checkout of the trial commit whose build folder held copies of run E's databases up to the tree (trial 3: up to the global-route repair), then ``make build/flow/route.odb`` for trial 1; stage threads as pinned in the Makefile (six for the global-route stages, twelve for detailed routing).
The trial flows are commits b874706 (trial 1), 1394f6b (trial 2) and 39caf06 (trial 3) of this repository; runs/tree_trials/ holds them as patches against 7a9c6ea (``git format-patch 7a9c6ea..39caf06``).

.. list-table::
   :header-rows: 1

   * - trial
     - where the balance runs
     - rounds: core_clk on the global routes at the round's start; pads removed, kept, added
     - core_clk after the balance (global routes)
     - at the global-route stage: core_clk, axil_clk, setup WNS, hold WNS (fast)
     - detailed route
   * - 1 (b874706)
     - a stage of its own (flow/clock_route.tcl) between the tree and the global-route repair
     - 2.257-2.679: 102, 0, 13; 2.192-2.783: 25, 5, 37; 2.183-2.593: 20, 4, 115
     - 2.228-2.524
     - 2.169-2.494 ns, 2.826-2.854 ns, -0.911 ns, -0.042 ns
     - 0 violations; extracted (flow's rules, slow): core_clk 2.227 to 2.738 ns, skew 0.511 ns; axil_clk 2.797 to 2.825 ns
   * - 2 (1394f6b)
     - as trial 1, with the setup rule and the axil_clk root trim
     - 2.257-2.679: 150, 9, 13; 2.168-2.629: 8, 9, 171 (47 cut short for setup); 2.177-2.696: 18, 17, 0 (23)
     - 2.156-2.604 (setup WNS -1.131 ns in the same session, -0.777 ns read again in the repair's session)
     - 2.160-2.782 ns, 2.425-2.453 ns, -0.702 ns, -0.061 ns
     - not run
   * - 3 (39caf06)
     - inside the global-route stage, after the global-route repair, so that the balance's last routes are the detailed router's guides
     - 2.207-2.689: 73, 11, 76 (24); 2.203-2.722: 6, 10, 73 (26); 2.063-2.583: 34, 8, 29 (15)
     - 2.209-2.681 (setup WNS -0.675 ns)
     - 2.209-2.681 ns, 2.286-2.314 ns, -0.675 ns, -0.140 ns
     - not run

Run E, for comparison: core_clk 2.207 to 2.689 ns on its global routes, setup WNS -0.683 ns and hold -0.043 ns there, and 2.308 to 2.981 ns (skew 0.673 ns) once routed and extracted.

Trial 1 routed
--------------

Its detailed route ended with 0 violations. The flow's extraction of route_drt.odb, scaled to the slow corner as the flow scales it (``*C_UNIT 1.12 PF``), read by scripts/check_clock_tree.tcl:

.. code-block:: text

   core_clk: 9729 sinks (17 SRAM clock pins), insertion 2.227 to 2.738 ns, skew 0.511 ns
   axil_clk: 74 sinks (0 SRAM clock pins), insertion 2.797 to 2.825 ns, skew 0.028 ns
   FAIL core_clk insertion 2.738 ns at u_gather.g_lane\[0\].g_entry\[10\].g_half\[0\].word_q\[17\]$_DFF_P_/CLK over 2.7 ns
   FAIL axil_clk insertion 2.825 ns at u_axil.request_data\[27\]$_DFFE_PP_/CLK over 2.7 ns

- Skew meets 0.6 ns, against 0.673 ns for run E at the same point. 116 core_clk sinks come after 2.7 ns and 220 after 2.65 ns; 192 of the 220 sit below three pads that the balance put after ``clkbuf_4_12__f_core_clk_tap`` (``clock_pad_565`` to ``567``), a net of six loads whose stages the detailed route made 0.09 to 0.10 ns slower than its global route.
- axil_clk is late because trial 1 leaves its root delays as the placement estimate set them; the post-route stage's trim takes them out on the extraction (flow/clock_trim.tcl), as it did in run E (2.80 to 2.53 ns).
- Global routes against the routed extraction on this tree: correlation 0.825, B - A from +0.004 to +0.274 ns, median +0.086 ns. The stages that moved most are again the long nets of ``clkbuf_4_14__f_core_clk_tap`` (+0.127 ns) and ``clkbuf_4_12__f_core_clk_tap`` (+0.093 to +0.098 ns).
- Setup read -0.911 ns at the global-route stage against run E's -0.683 ns: the class gates of the resolver's queue 2 lost 0.19 ns of capture clock to a removed pad (``u_resolver.g_queue[2].g_class[0].g_entry[1].u_gate.u_cell/GATE``, required time 8.665 against 8.856 ns), which led to the setup rule of trials 2 and 3.

Trial 1b: trial 1 through the post-route repair
-----------------------------------------------

Trial 1's routed database went on through flow/post_route.tcl with one change (commit 98bc902, runs/tree_trials/0004): the stage's pad trim (flow/clock_trim.tcl) also takes out pads above core_clk sinks later than 2.6 ns, where setup into their registers keeps its margin, and not only axil_clk's root delays.
Run E's post-route stage leaves those pads, since a trim of 66 of them on run E's tree let the router take a merged clock net round the dense corner beside bank 4 (runs/post_route_fourth_pass.rst, run D).
``make build/flow/post_route.odb`` at twelve threads from 13:41 UTC; the stage's own lines:

.. code-block:: text

   route: slow setup  WNS  -0.672 ns  TNS  -43.690 ns    225 failing endpoints      (run E: -0.673 ns, -13.330 ns, 79)
   route: slow hold   WNS   0.028 ns  failing: none
   route: fast hold   WNS  -0.051 ns  failing: hold 30 (-0.051)                      (run E: -0.080 ns, 67)
   route: slow slew 875 pins, capacitance 6 pins over the limit                      (run E: 922 and 8)
   clock trim round 1: core_clk 2.227 to 2.735 ns, axil_clk 2.797 to 2.825 ns
   clock trim: clock_pad_1 kept, setup into its 1663 sinks -0.515 to -0.692 ns, earliest 2.144 ns
   clock trim: clock_pad_521 kept, setup into its 5 sinks -0.521 to -0.691 ns, earliest 2.425 ns
   clock trim: 35 pads removed, 2 kept for setup, 2 axil_clk root delays removed; core_clk 2.227 to 2.645 ns (mean 2.416),
               axil_clk 2.529 to 2.557 ns (mean 2.550), slow, estimated
   clock trim: 10 pads on launch paths with less than 0.3 ns of setup slack, 5 removed, 5 kept
   post_route: 6 leaves launch skew-caused hold misses: {delayed by sg13g2_buf_2} 5 {no room} 1
   [INFO RSZ-0032] Inserted 146 hold buffers.
   post_route: 159 nets break the slew or capacitance limit, 159 buffered at their drivers
   [WARNING RSZ-0062] Unable to repair all setup violations.
   post_route_first: fast hold   WNS  -0.079 ns  failing: hold 60 (-0.079)
   post_route_first: slow slew 44 pins, capacitance 1 pins over the limit

The trim's figures are read on the extraction with the bypassed pads' nets unwired; the stage routes them again and extracts twice more before its last figures, at 15:35 UTC:

.. code-block:: text

   post_route: slow setup  WNS  -0.144 ns  TNS   -0.365 ns      4 failing endpoints     (run E: -0.105 ns, -0.209 ns, 5)
   post_route: fast hold   WNS   0.048 ns  failing: none                               (run E: +0.034 ns)
   post_route: slow slew 0 pins, capacitance 0 pins over the limit
   post_route_7.27: slow setup  WNS  -0.445 ns  TNS  -12.562 ns    120 failing endpoints (run E: -0.405 ns, -16.515 ns, 149)

scripts/check_clock_tree.tcl on post_route.odb with the stage's slow extraction:

.. code-block:: text

   core_clk: 9729 sinks (17 SRAM clock pins), insertion 2.228 to 2.857 ns, skew 0.629 ns
   axil_clk: 74 sinks (0 SRAM clock pins), insertion 2.531 to 2.559 ns, skew 0.028 ns
   FAIL core_clk insertion 2.857 ns at u_gather.g_lane\[0\].g_entry\[10\].g_half\[0\].word_q\[21\]$_DFF_P_/CLK over 2.7 ns
   FAIL core_clk skew 0.629 ns over 0.6 ns

- axil_clk now meets both limits, and 44 core_clk sinks come after 2.7 ns, against 116 before the stage.
- The 12 latest (2.80 to 2.86 ns) are the registers of ``u_gather.g_lane[0].g_entry[10].g_half[0]``, whose leaves the stage's skew-caused hold step delayed by ``sg13g2_buf_2`` (0.14 ns; the step's own insertion guard of 2.65 ns read the arrivals before the trimmed nets were routed again).
- The next 32 sit below ``clock_pad_219``: once the trim had taken three pads off ``clkbuf_4_12__f_core_clk_tap``'s net, the reroute of that net made its stage to ``clock_pad_219`` 0.163 ns slower (0.347 to 0.510 ns), the same long-net effect as above.
- Against the routed tree before the stage, the sinks whose clock path the stage left alone moved by -0.196 to +0.180 ns, median +0.003 ns (correlation 0.960).

What the trials show
--------------------

- Balancing on the global routes' parasitics rather than the placement estimate took the routed skew within the limit once (trial 1), and the latest sink from 2.981 to 2.738 ns.
- The balance does not converge: every round routes the whole block again, and the new routes move branches by up to 0.1 to 0.2 ns (trial 1's second round read 2.783 ns after its first had taken out 102 pads; trial 3 ended where run E began). A tree balanced before the global-route repair moved again once the repaired block was routed (trial 2: 2.604 to 2.782 ns).
- The branches that move are the long nets of the trunk tree's last level, one ``sg13g2_buf_16`` with six to eight loads over 600 to 1,500 um. A balance of any kind stands on those nets' routes; the tree needs a structure in which no clock net spans more than a few hundred micrometres, so that a net's route can change little. That is a change to flow/cts.tcl and has not been tried.
- On trial 1's routed tree, the post-route trim of 35 pads above the latest sinks read core_clk 2.227 to 2.645 ns (trial 1b) before those nets were routed again, and 2.228 to 2.857 ns (skew 0.629 ns) after the stage: the reroute of a trimmed long net and the stage's own leaf delays undid most of it. That is the best whole post-route tree so far (run E: 2.308 to 2.981 ns, 0.673 ns), with setup at -0.144 ns against run E's -0.105 ns.
- None of the trials is taken into the flow. The signed-off databases are unchanged.

The tree builder's options and the long nets
--------------------------------------------

flow/cts.tcl up to its fanout split, run on run E's placed database at one thread, as it stands and with two more options of ``clock_tree_synthesis`` in turn, gave these spans of the buffer-driven clock nets (half-perimeter of each net's cells) and arrivals on the placement estimate before any balance:

.. code-block:: text

   options as in flow/cts.tcl                   2,539 nets; 88 over 400 um, 22 over 600 um; longest clknet_4_11__leaf_core_clk_tap 1,536 um (6 loads); 2.040 to 2.799 ns
   -sink_clustering_levels 2                    2,601 nets; 96 over 400 um, 28 over 600 um; the same longest net;                          2.081 to 2.799 ns
   -branching_point_buffers_distance 200        2,893 nets; 65 over 400 um, 22 over 600 um; the same longest net;                          2.656 to 3.495 ns

The long nets are the last level of the tree below the trunk's tap, whose sinks are mostly the 234 clock gates: sixteen ``clknet_4_*__leaf_core_clk_tap`` nets of five or six loads over 795 to 1,536 um, and a few of the register tree.
Neither option shortens them; the second adds a stage and 0.6 ns.
Shortening them needs the flow's own buffering below those sixteen drivers (groups of loads within a few hundred micrometres, each behind its own buffer), which has not been tried.
