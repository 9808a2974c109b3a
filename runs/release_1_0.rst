Release 1.0 run
===============

The run that release 1.0 reports: ``make signoff`` from a clean checkout of commit 3a82cc7, both levels and every own check, then ``signoff run --release`` on each level.

Checkout and build folder
-------------------------

- A clean clone of the repository, with build/ linked to an empty folder, ran ``make signoff-base SIGNOFF_ARGS=--record`` at commit 03c7b82. Synthesis, floorplan, macros, pins, scan, grid, global placement, scan stitch, detailed placement, tree, global-route repair and global route ran there from nothing, and their databases came out byte-identical to the ones that the recorded runs used (runs/post_route_fourth_pass.rst, Clean clone). Its detailed route was stopped before it ended and left no database.
- The clone was then checked out at 3a82cc7, with no local change, and ``make -j2 signoff SIGNOFF_ARGS=--record`` ran from 22:20 UTC on 2026-12-24. The commits between 03c7b82 and 3a82cc7 change only flow/clock_skew.tcl, flow/clock_trim.tcl, flow/eco_round.tcl, flow/post_route.tcl and documents, none of them an input of the stages up to global route; the Makefile's stamps hash each stage's inputs, so those stages were not run again and make started at detailed routing.
- ``-j2`` lets the base's sign-off and the ECO round run side by side; each stage keeps its pinned thread count.

Stage times: detailed route 48 minutes, antenna repair 30, post-route repair 99, base GDS 5, ECO round 1 24, ECO GDS 3, base sign-off 37 (01:22 to 01:59), ECO sign-off 37 (01:49 to 02:26), own checks 20; ``make signoff`` ended at 02:46 UTC. With the earlier stages in the clone (1 hour 23 minutes at 03c7b82), the whole rebuild and both sign-offs took 5 hours 49 minutes of machine time.

Databases against the recorded runs
-----------------------------------

``cmp`` of each database of the clone against the one that the recorded sign-off runs read:

.. code-block:: text

   route_drt.odb, route.odb, post_route.odb, final.odb, final.def   identical
   eco_round1.odb, eco.odb, eco.def                                 identical
   final.gds, eco.gds   same length; differ in 2,688 bytes, all in the date fields

``python3 scripts/compare_gds.py`` walks both streams record by record and compares all but the BGNLIB and BGNSTR dates:

.. code-block:: text

   GDS SAME 14678691 records, 336 date records not compared: (clone) final.gds and (recorded) final.gds
   GDS SAME 14683201 records, 336 date records not compared: (clone) eco.gds and (recorded) eco.gds
   GDS SELF-TEST: a copy with a changed XY record fails (record 10 at byte 140, type 0x1003)
   GDS DIFFER final.gds and eco.gds: lengths 138875624 and 138919456
   GDS ERROR /nonexist.gds not found

The post-route stage printed the figures of run E again (flow extraction): setup -0.105 ns at 5 endpoints, TNS -0.209 ns, hold +0.129 / +0.095 / +0.034 ns at slow, typical and fast, 2 slew pins.

Sign-off, both levels (``make signoff``)
----------------------------------------

Both ran with ``--record``; runs/signoff.csv came out unchanged against the committed file.

.. code-block:: text

   SIGNOFF OPEN xeng (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.10452 ns, u_slots.g_generator[1].double_q$_DFF_P_/Q to
        u_slots.g_slot[7].u_step_gate.u_cell/GATE; 5 of 20249 endpoints miss, by 0.2088 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst place42008/A 1.015 ns, _233328_/Y 1.015 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; g_bank[0].u_bank.u_sram.u_macro/B_DOUT[28] 64.77 fF (at most 64)
   (the same slew and capacitance pins in the shift mode)
   figures: power_mw=107.75 period_ns=7.58 setup_slack_ns=-0.10452 hold_slack_ns=0.033649

   SIGNOFF OPEN xeng_eco (not signed off): 28 passed; open: slack, electrical;
   not applicable: rebuilt, levels, faults, record
   figures: power_mw=111.83 period_ns=7.27 setup_slack_ns=-0.25997 hold_slack_ns=0.029704

The own checks, on both final databases:

.. code-block:: text

   check-floorplan       all floorplan checks passed (eight chains traced, none ends on a synchronizer)
   check-reset-x         XCHECK PASS 600 cycles; fails on the patched copy
   check-scan final.odb  SCAN SHIFT PASS, 9786 scan flops; fails on scan_cut_chain and scan_swap_scd
   check-scan eco.odb    SCAN SHIFT PASS, 9786 scan flops; fails on both bad cases
   check-clock-tree final.odb, base sign-off's slow SPEF
                         core_clk 9729 sinks, 2.307 to 2.989 ns, skew 0.682 ns   FAIL
                         axil_clk 74 sinks, 2.532 to 2.562 ns, skew 0.030 ns
   check-clock-tree eco.odb, ECO sign-off's slow SPEF
                         core_clk 2.307 to 2.990 ns, skew 0.682 ns               FAIL
                         axil_clk 2.533 to 2.562 ns
                         (both: the bad input, a late SRAM clock pin, fails and is named)
   eco-equiv             eco round 1 equiv: pass
   check-eco-count       107 of 96,987 instances changed (0.110%, limit 2,909), 3 added, 104 resized,
                         71 moved, no sequential instance added, no macro moved, 3,283 clock nets
                         with the same drivers and loads; ECO COUNT PASS; every bad case fails

   own checks failed: check-clock-tree final, check-clock-tree eco
   make: *** [Makefile:437: signoff] Error 1

``make signoff`` therefore failed, on the own clock check.
At 3a82cc7 its exit status took the sign-off's exit codes, which are 0 for an OPEN verdict as well; the target now also asks each level's verdict line to read SIGNOFF PASS (Makefile, WHOLE SIGN-OFF), which both OPEN logs of this run fail.

Release runs (``signoff run --release``)
----------------------------------------

Each in the clone after its level's sign-off, with its own folder: ``signoff run signoff/xeng.toml --release -j 8 --out build/signoff/release_xeng`` and ``signoff run signoff/xeng_eco.toml --release -j 8 --out build/signoff/release_xeng_eco``.
A release run turns the pending rows' open items into failures and compares the main figures with runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL xeng (not signed off): 28 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults
   PASS record 16 of 16 items; PASS drc 3 of 3 (the kit's extra rules not run: decks.extra_rules
   is false above 10,000 cells); PASS lvs 11 of 11; 2,008 s

.. code-block:: text

   SIGNOFF FAIL xeng_eco (not signed off): 29 passed; failed: slack, electrical;
   not applicable: rebuilt, levels, faults
   PASS frozen 5 of 5; PASS record 16 of 16; PASS equiv 6 of 6; PASS drc 3 of 3; PASS lvs 11 of 11; 1,995 s

The base's release run ended at 02:33 UTC and the ECO level's at 03:08 UTC on 2026-12-25.
Both release verdicts fail on the same two checks, whose pending rows a release run does not accept; every other check passes.
The views were not built again in the clone: ``make views`` built them from databases byte-identical to these (runs/post_route_fourth_pass.rst, Views).

Release 1.0 is therefore not signed off. It ships as the best routed databases of both revisions, which these runs rebuilt from the commit: the open items are those of signoff/pending (setup, slew and capacitance on both levels, and the core_clk insertion and skew of the own check).
