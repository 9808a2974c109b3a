make signoff from a clean checkout of 7a9c6ea
=============================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 7a9c6ea, with an empty HOME, from 10:24 to 12:02 UTC on 2026-12-25: both levels' whole sign-off and every own check on both revisions.

Checkout and build folder
-------------------------

- The clone had no local change. Its build/ was a new folder holding copies (``cp -a``) of the stage databases and stamps of the build that the recorded runs of runs/final_pass.rst used, and nothing else: no sign-off output, no check output.
- The Makefile's stamps hash each stage's inputs (Makefile, INPUTS OF EACH STAGE). All stamps matched the clone's files, so make ran no flow stage and no GDS step: it started at the base's sign-off. The stages themselves were last rebuilt from a clean checkout in the release run (runs/release_1_0.rst), and the final pass was repeated byte for byte from its post-route database (runs/final_pass.rst, Reproducibility); this run does not repeat either.
- Times: base sign-off 10:24 to 10:56, ECO sign-off 10:56 to 11:34, own checks 11:34 to 12:02.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xeng: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN xeng_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record
   OPEN  slack  38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.070947 ns (at least 0), u_slots.offer_valid[2]$_DFF_PN0_/Q to
         u_slots.g_slot[3].u_step_gate.u_cell/GATE; 9 of 20249 endpoints miss, by 0.2238 ns in all

- ``--record`` wrote both levels' figures to runs/signoff.csv; the file came out unchanged against the committed one (``git status`` clean): setup +0.034523 ns and hold +0.034671 ns on the base, -0.070947 ns and +0.050169 ns on the ECO revision, 107.81 and 111.97 mW.
- ``lock`` was not applicable in the clone: the lock check reads the locked limits from a folder beside the checkout, which the clone's location did not have. With that folder linked in beside the clone, ``signoff run signoff/xeng.toml --only lock`` and the same on signoff/xeng_eco.toml both passed (``PASS lock 2 of 2 items passed``, ``PASS lock 1 of 1 items passed``). The recorded runs of runs/final_pass.rst, made in the project's own checkout, passed lock inside the whole run (29 passed).

Own checks
----------

.. code-block:: text

   check-floorplan                 all floorplan checks passed; 9786 of 9786 scan flops on the chains
   check-reset-x                   RESET XCHECK PASS; passes on rtl/, fails on the patched copy
   check-scan final.odb            SCAN SHIFT PASS, chains 0 to 7; fails on scan_cut_chain scan_swap_scd
   check-scan eco.odb              SCAN SHIFT PASS, chains 0 to 7; fails on scan_cut_chain scan_swap_scd
   check-clock-tree final.odb      FAIL core_clk insertion 2.989 ns at u_gather.g_lane\[3\].g_entry\[8\].g_half\[1\].word_q\[0\]$_DFF_P_/CLK over 2.7 ns
                                   FAIL core_clk skew 0.682 ns over 0.6 ns; fails with a late SRAM clock pin, naming it
   check-clock-tree eco.odb        FAIL core_clk insertion 2.989 ns (same sink), skew 0.684 ns; fails with a late SRAM clock pin
   eco-equiv                       eco round 1, 2 and 3 equiv: pass
   check-eco-count                 ECO COUNT PASS; fails on eco_many_resized eco_added_flop eco_clock_swap eco_macro_moved and a missing database
   own checks failed: check-clock-tree final, check-clock-tree eco

``make signoff`` exited with status 2: the ECO revision's verdict is not SIGNOFF PASS (``xeng_eco is not SIGNOFF PASS``), and the own clock check failed on both revisions.
The base is signed off on this run; the ECO revision and the clock tree stay open as in signoff/pending.
