Release 1.1 candidate: make signoff from a clean clone of 5b87a36
=================================================================

Run 021 is ``make signoff THREADS=10 LEVEL_SIGNOFF_JOBS=5`` from a fresh clone of commit 5b87a36
into an empty build folder, with the locked limits beside the clone's folder, alone on the
15-core machine. It started at 13:24 UTC. The commit carries the hand-off changes: antenna figures
in both LEFs, no habitual diodes at the partition's inputs, the ECO stages' buffer rule at both
levels, the reachable supply taps, and the partition's sign-off fed at the top's via landings.
The flow stages up to the partition's routing have the same inputs as release 1.0's, and gave
the same router counts pass for pass.

Sign-off
--------

The partition passed, with the lock check passing for the first time in a release run. The top
passed every check except the record check, which holds a run's main figures to runs/signoff.csv
within 2%. That file still held release 1.0's figures, and two moved:

::

    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 4406, recorded as 4412 (within 0.02)
            fail setup_slack_ns: 0.29981, recorded as 0.10935 (within 0.174)
    SIGNOFF FAIL lpm_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record was not renewed ahead of the run, so run 021 is not a release. The next step is to
renew runs/signoff.csv from this build (``make signoff-lpm_top SIGNOFF_ARGS=--record``), commit
it, and run ``make signoff`` again from a clean clone of that commit. The six fewer excepted
endpoints (and three fewer timed endpoints) were not traced to their cells.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (release 1.0)
     - run 021
   * - partition verdict
     - SIGNOFF PASS, 29 passed, lock N/A
     - SIGNOFF PASS, 30 passed, lock passed
   * - partition setup / hold
     - +0.187 / +0.049 ns
     - +0.149 / +0.049 ns
   * - partition placed cells, cell area
     - 16,716, 376,546 um2
     - 16,742, 376,693 um2
   * - partition drop (VDD)
     - 0.064%, pins fed as ideal supplies
     - 0.077% (0.922 mV), fed at 22 points per rail
   * - top verdict
     - SIGNOFF PASS, 30 passed, lock N/A
     - SIGNOFF FAIL on record only, 30 passed, lock passed
   * - top setup / hold
     - +0.109 / +0.081 ns
     - +0.300 / +0.082 ns
   * - top placed cells, cell area
     - 25,197, 402,078 um2
     - 24,478, 398,018 um2
   * - top power, drop (VDD)
     - 130.05 mW, 0.533%
     - 130.02 mW, 0.513%
   * - top antenna check
     - passed, partition inputs not checked (no gate areas in its LEF)
     - passed, partition inputs checked
   * - lookups per kcycle, without and during a rebuild
     - 1000 and 981
     - 1000 and 981

The top's setup slack rose by 0.19 ns. Its global route stage placed 147 diodes at gates that the
partitions drive and none at partition inputs (release 1.0: 744 there), and its antenna repair then
put none on a partition input net. The partitions' input nets thus lost 744 diodes of 1.1 fF
each (0.83 pF in all), which may account for part of the gain. The worst path was not compared
with release 1.0's. The ECO stage's antenna margin found 12 gate pins at or over 190 at the top and 26 in the
partition, and both ECO stages ended with 0 router markers, 0 clock-spacing misses and 0 antenna
violations. The flow's final report read +0.300 / +0.067 ns at the top and +0.099 / +0.049 ns in
the partition.

The sign-off outputs are runs/021-lpm_level-signoff.txt and runs/021-lpm_top-signoff.txt, with
the folder of the build shortened to build/.

Stage times
-----------

build/stage_times.csv (runs/021-stage-times.csv) now times synthesis, GDS, each corner's views and
each own check beside the OpenROAD stages and sign-off runs. The step that writes the antenna
figures into the LEFs is not timed (about 2 s a level). The partition's detailed route took 80 min
(86 min at 8 threads in run 018), the top's 50 min, and the ECO stages 30 and 38 min.

Own checks
----------

The checks' own summary lines, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - simulation checks
     - counters, SRAM model, four-state reset on the RTL and both final netlists, scan shift on both final netlists (9 chains, 17,135 flops at the top) and BIST on the final netlists (3 of 3 cases, 1,311 s): all PASS
   * - flat timing
     - 6 of 6 pass, setup WNS +0.205 ns (func and bist, slow), hold WNS +0.049 ns (func and shift, fast)
   * - cross-level clock arrival
     - worst partition offset +0.172 ns (slow) and +0.107 ns (fast), limit 0.300
   * - partition utilization
     - 58.53% (16,742 cells, 376,693 um2)
   * - supply electromigration
     - worst Metal1 at 31.9% (partition) and 36.0% (top) of 60% of the LEF limit; the partition's TopMetal1 straps at 2.7% of the derated limit
   * - clock trunks
     - 0 misses at both levels, closest neighbour 0.420 um
   * - TopMetal2 spacing
     - PASS, 190 polygons, 20 pieces wider than 5 um (the taps), 0 runs over 50 um closer than 5 um
   * - supply taps, final database and LEF
     - PASS taps lpm_top: 20 supply pins, 0 misses
   * - corner capacitance units
     - PASS in 2 runs
   * - the partition's feed points
     - PASS, u_level2 lands 22 VDD and 22 VSS arrays on the partition's pins, 44 committed sources, 0 misses
   * - supply reports
     - partition PASS (runs/021-power-lpm_level.rst); top FAIL, 4 misses (below)
   * - strict antenna deck, partition's GDS
     - PASS, 0 markers in 31 rules (runs/021-lpm_level-antenna-strict.txt; release 1.0: 72 marked gates on 6 nets)
   * - strict antenna deck, top's GDS with the partitions inside
     - not finished: the session ended while it ran (its log ends 2 min in, at the Metal2 ratio), so run 021 has no result for it

The top's supply report failed with ``sign-off fed VDD at 0 of its 5 north taps`` and the same on
each rail and edge. It counted the sources in each tap by the tap's pin name, and the taps of one
rail are now ports of one pin, so every tap of a rail held all ten sources under one name. Main's
check/power_report.py now knows a tap by its box. Run on run 021's sign-off folders after the run,
it passes: the two levels' drops at 1.25 times the peak add to 0.738% (VDD) and 0.716% (VSS),
against 2% (runs/021-power-lpm_top.rst). The self-test has since a copy of the top's fixture with
each rail as one pin of ten ports (85f3527); the report as it stood in run 021 fails on it.

Record renewed from this build
------------------------------

After run 021, ``signoff run --record`` ran on the same build (nothing rebuilt, the clone still at
5b87a36, the locked limits beside it), the partition first at 5 cores (664 s) and then the top at
14 cores (1,095 s). Both ended SIGNOFF PASS (29 and 30 passed, the record check not applicable
in a recording run; runs/021-record.txt), with the figures of run 021's own sign-off: the partition at setup +0.149 ns,
hold +0.049 ns, 376,693 um2, 22.063 mW; the top at setup +0.300 ns, hold +0.082 ns, 4406 excepted
endpoints, 398,018 um2, 130.02 mW, counting each partition with 22.06 mW. Commit 7851146 carries
the renewed runs/signoff.csv.

A first recording run of the top, started beside the partition's, was stopped after 8 minutes
and left no record: every sign-off run empties its level's folder first, and the top's run, which
reads the partition's power from that folder, printed "the power of lpm_level is only what
Liberty and power.macro_mw state, if anything, so power and IR drop are estimates" where run 021
printed "each lpm_level counts with the 22.06 mW of its own run". The two levels' sign-off runs therefore run one after
the other, as ``make signoff`` orders them.
