Time of the test command
========================

``make test`` (the README's test command, which CI runs through ``.ci/run``) took 1,794 s at commit 0f200d9, against an aim of about 20 minutes. This record says where the time goes and what the Makefile change of this record gained.

Where the time goes
-------------------

Each of the test command's targets run one after the other on a clean clone of 49b6d80, with an empty HOME, from 16:52 to 17:30 UTC on 2026-12-25, nothing else running; check-scan, whose first call named a wrong database path, ran again from 17:34 to 17:38 beside the 14-thread placement run below:

.. code-block:: text

   model-test            3 s
   check-clears          7 s
   check-reset-x        21 s
   check-eco-config      1 s
   signoff-function    279 s   (lock, design, bench, coverage, mutants at -j 8)
   check-floorplan   1,787 s   (builds synthesis to stitch: synthesis 16:56:59 to 16:59:42,
                               floorplan to power grid to 17:00:15, global placement
                               17:00:15 to 17:26:30, stitch 10 s; the check itself 7 s)
   signoff-early        98 s
   check-scan          218 s   (the stitched database and its two bad copies, one after the other)

Global placement takes 26 of the 40 minutes. Its log, read line by line with times during the CI run below, shows where:

.. code-block:: text

   17:58:18  global placement starts (8 threads)
   17:59:55  timing-driven iteration 1/2 at overflow 0.633; repair_design starts
   18:15:55  that repair ends: 15,882 buffers inserted in 2,594 nets, 714 cells resized
   18:16:14  to 18:17:08  buffer removal and insertion on 65,261 pins
   18:19:30  timing-driven iteration 2/2 at overflow 0.194 (138 buffers)
   18:22:13  global placement ends (iteration 1,011, 599 of them in routability mode)

The repair inside the first timing-driven iteration alone takes about 15 of the stage's 24 minutes.
A run of the stage at 14 threads was started to see whether it repeats the 8-thread placement and is faster. It reached the second timing-driven iteration after 18 minutes (the 8-thread stage of the CI run below took 21, sharing the machine with probes) and was stopped before its end, so whether it repeats the placement was not seen. The stage stays at 8 threads, the count that the recorded database was built with.

What changed
------------

- check-scan runs the stitched database and its two bad copies as three make targets (``check-scan-good``, ``check-scan-scan_cut_chain``, ``check-scan-scan_swap_scd``), so that ``make -j`` runs them side by side: 66 s at ``-j 4`` against 218 s. A bad case that passes still fails the target: with a third case that copies the database unchanged, ``make -j 4 check-scan`` stopped with ``scan_shift passed scan_nochange`` (exit status 2). The case was made for that run only and is not committed.
- ``make test`` runs the four small checks beside the bench and the flow, and the early sign-off beside the three scan-shift runs.
- The own checks of ``make signoff`` run each database's three scan-shift runs at ``-j 3``.

After the change
----------------

``.ci/run`` on a clean clone of b5e7efb, the commit that made the change, with an empty environment but PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE, from 17:54 to 18:24 UTC: ``ci: make test passed``, 1,788 s.
Global placement took 23.9 minutes of it, and everything after global placement about 2 minutes (5.4 minutes before the change).
From about 18:04, probe sessions of the ECO round's timing (four and two threads, then four and four) ran beside it, so the figure is not a quiet machine's.

``.ci/run`` on a clean clone of 4ef224e, the same way, from 22:56 to 23:26 UTC with nothing else running: ``ci: make test passed``, 1,753 s.

The command stays about 30 minutes, against the aim of about 20: the time is set by global placement, and the repair inside its first timing-driven iteration cannot be shortened without placing the block differently, which changes the signed-off database. The item stays open in the README.

On b59cf76
----------

``.ci/run`` on a clean clone of b59cf76 (the RTL of 82b62ba), the same way, from 08:40 to 09:07 UTC on 2026-12-26: ``ci: make test passed``, 1,624 s.
It ran at ``nice -n 19`` beside the flow's detailed route at twelve threads, so this too is not a quiet machine's figure.
Synthesis ended at 08:45:09, global placement ran from 08:45:45 to 09:05:11 (19.4 minutes) and the early sign-off ended at 09:07:19.
The same global placement stage, in the flow of the project's checkout beside the mutants check for part of its time, took 13.1 minutes (07:59:03 to 08:12:06); the machine is not the one of the runs above.
``.ci/run`` on a clean clone of f56d441, the same way, from 12:05 to 12:19 UTC on 2026-12-26 with nothing else running: ``ci: make test passed``, 852 s.
Synthesis ended at 12:07:15, global placement ran from 12:07:34 to 12:18:21 (10.8 minutes), the bench and mutants ended at 12:09:07 beside it, and the early sign-off at 12:19:12.
The test command is within the aim of about 20 minutes on this machine. The RTL, the flow and the test command are those of b59cf76, so the gain against the runs above comes from the machine.

