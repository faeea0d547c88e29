Antenna margin in the ECO stages: the partition through sign-off
=================================================================

Run 019 is ``make signoff THREADS=8`` at commit 4ada94b, whose ECO stages put a diode beside every
gate pin within 5% of the antenna limit, with a macro pin's own LEF metal added, and return the
top's partition-input diodes to their pins ("The kit's extra DRC rules and a strict antenna deck
on the release GDS", Repairs). It ran in a fresh clone on a copy of run 018's build, so every stage
up to the partition's route was taken from the release run by its unchanged inputs, and the
partition's ECO stage and everything after it ran again. This is not a clean-checkout run.

Partition
---------

The ECO stage took 39 min 24 s (release 30 min 27 s). Its new step found 26 gate pins at or over
190 and placed a diode beside each, and the stage ended as the release's did: the clock-rule
spacing step went from 41 misses to 12 and then 0, with 0 router markers and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (release 1.0)
     - run 019
   * - flow's final report, setup / hold
     - +0.137 / +0.049 ns
     - +0.121 / +0.049 ns
   * - sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - sign-off setup / hold
     - +0.187 / +0.049 ns
     - +0.170 / +0.049 ns
   * - placed cells
     - 16,716
     - 16,742
   * - cell area
     - 376,546 um2
     - 376,688 um2
   * - strict antenna deck on the partition's GDS
     - 72 marked gates on 6 nets
     - 0 markers in 31 rules (runs/019-lpm_level-antenna-strict.txt)

The sign-off output is runs/019-lpm_level-signoff.txt. Its record check held the figures to
runs/signoff.csv (release 1.0's) within 2%, and its lock check printed N/A, since the clone's
folder has no locked limits beside it.

Top
---

The partition's three Liberty views changed, so the top ran again from scan insertion. Its
detailed routing was stopped by the end of the machine's session, restarted from the global
route, and stopped again in its first pass to leave the machine to release 1.1's run. The top's
sign-off, the project's checks and the strict deck on the top's GDS never ran on this build, so
the top's figures of run 019 are not known. Release 1.1's run (runs/021-release.rst) took the
top through the ECO stages.
