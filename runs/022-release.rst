Release 1.1 run: one make signoff from a clean clone
====================================================

Run 022 is release 1.1's ``make signoff``. The commit was 7851146 on main, whose runs/signoff.csv
holds the figures that ``signoff run --record`` took from run 021's build (runs/021-release-candidate.rst,
Record renewed from this build). It was cloned afresh into a new folder beside the locked limits,
build/ was linked to an empty folder under /var/cache, and ``make signoff THREADS=10
LEVEL_SIGNOFF_JOBS=5`` ran alone on the 15-core, 48 GB machine from 2026-12-27 18:52:44 UTC to
23:34:49 UTC (4 h 42 min). No stage was run by hand and nothing was taken from an earlier build.

What ran
--------

``make signoff`` ran its four steps in order: ``signoff-flows`` (the partition from synthesis to
its views, then its sign-off at 5 cores beside the top's flow at 10 threads), ``signoff-lpm_top``,
``sim-checks`` and ``phys-checks``. build/stage_times.csv, copied to runs/022-stage-times.csv, has
the wall time of every step. Its two synthesis lines give a wall time equal to the clock's epoch
seconds, a fault of 85f3527 in the release commit (the start time's escape was halved; main fixed
it in af59b25). Their end times, against the run's start, give about 14 s for the partition and
38 s for the top, which ran beside it.

.. list-table:: Wall time of the main steps (runs/022-stage-times.csv)
   :header-rows: 1

   * - step
     - ``lpm_level``
     - ``lpm_top``
   * - scan, floorplan, power grid, placement
     - 1 min 36 s
     - 4 min 54 s
   * - clock tree, global route
     - 4 min 11 s
     - 3 min 56 s
   * - detailed route
     - 1 h 20 min (14 passes)
     - 50 min 22 s (10 passes)
   * - ECO stage
     - 28 min 41 s
     - 34 min 18 s
   * - GDS, views of three corners, LEF antenna figures
     - 59 s
     - 1 min 56 s
   * - sign-off
     - 10 min 2 s (5 cores, beside the top's flow)
     - 17 min 45 s (10 cores)
   * - sim-checks, phys-checks (both levels)
     - 53 min 5 s, of which the strict antenna deck 7 min 4 s (partition) and 19 min 58 s (top), at 4 threads
     - 

Every stage repeated run 021's. The detailed routers printed the same marker count after every
pass, the flow's reports gave the same figures at global route and after the ECO stage, and
each level's final DEF, final netlist and LEF are byte-identical to run 021's. The GDS files
differ from run 021's only in the date fields of their library and structure records (207 of
2,725,660 records in the partition's, 515 of 7,031,241 in the top's; read record by record after
the run), so the picture in the README, drawn from run 022's GDS, is byte-identical to run 021's.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - hold WNS (ns)
     - markers
   * - ``lpm_level``
     - global route after repair
     - +0.237
     - +0.147
     - overflow 0
   * - ``lpm_level``
     - ECO stage, final extraction
     - +0.099
     - +0.049
     - 0
   * - ``lpm_level``
     - ``signoff run``: SIGNOFF PASS lpm_level: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - +0.149
     - +0.049
     - drc, routing, LVS clean
   * - ``lpm_top``
     - global route after repair
     - +0.327
     - +0.051
     - overflow 0
   * - ``lpm_top``
     - ECO stage, final extraction
     - +0.300
     - +0.067
     - 0
   * - ``lpm_top``
     - ``signoff run``: SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, rebuilt, faults
     - +0.300
     - +0.082
     - drc, routing, LVS clean

Both lock checks passed (2 of 2 items), the first release run in which the locked limits stood
beside the clone. Both record checks passed, 17 and 19 figures against runs/signoff.csv. The top's
global route stage printed "diodes on partition input nets after antenna repair: 0". The sign-off
output of each level is in runs/022-lpm_level-signoff.txt and runs/022-lpm_top-signoff.txt.

``make signoff`` exited with status 1: every step passed except ``phys-checks``, where the strict antenna deck on the top's GDS failed (below). The project's own checks, in the same run:

.. code-block:: text

   lpm_regs_tb: BENCH PASS as expected
   lpm_regs_tb: BENCH FAIL as expected
   sram model: tb/sram_model.sv matches the kit's models, all 3 planted copies fail, seed 1, 13 s: PASS
   reset x lpm_level RTL: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 0 s: PASS
   reset x lpm_top RTL: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 0 s: PASS
   scan shift lpm_level: 8 chains, lengths 441 to 441, 3528 of 3528 flops on chains, 0 lockup latches, 601 shift cycles, 1280 bits compared, 0 chains differing, 10 s: PASS
   reset x lpm_level final.v: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 4 s: PASS
   scan shift lpm_top: 9 chains, lengths 95 to 2131, 17135 of 17135 flops on chains, 32 lockup latches, 2291 shift cycles, 3484 bits compared, 0 chains differing, 209 s: PASS
   reset x lpm_top final.v: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 22 s: PASS
   bist netlist final.v: 3 of 3 cases pass, zero delay, 579 s: PASS
   PASS flat timing func slow: setup WNS 0.205 ns TNS 0.000 ns, hold WNS 0.233 ns TNS 0.000 ns
   PASS flat timing func fast: setup WNS 2.514 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns
   PASS flat timing shift slow: setup WNS 21.238 ns TNS 0.000 ns, hold WNS 0.233 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.419 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns
   PASS flat timing bist slow: setup WNS 0.205 ns TNS 0.000 ns, hold WNS 0.330 ns TNS 0.000 ns
   PASS flat timing bist fast: setup WNS 2.514 ns TNS 0.000 ns, hold WNS 0.088 ns TNS 0.000 ns
   flat timing: 0 of 6 mode and corner runs failed
   PASS clock skew slow: insertion 1.451 to 3.181 ns, skew 1.730 ns, worst partition offset +0.172 ns (limit 0.300)
   PASS clock skew fast: insertion 0.570 to 1.295 ns, skew 0.725 ns, worst partition offset +0.107 ns (limit 0.300)
   PASS utilization lpm_level: 58.53% (16742 cells, 376693 um2, over 643558 um2 of core less 4 macros), at least 56.0%
   PASS em: 204387 segments and vias at 1.25 x peak, worst Metal1 at 31.9% of 60% of the LEF limit
   PASS em: 341541 segments and vias at 1.25 x peak, worst Metal1 at 36.0% of 60% of the LEF limit
   PASS clock width lpm_level: 536 trunk nets (3 without a load), 7220 trunk wires, 1910 pin stubs, 708 leaf nets, closest neighbour 0.420 um, 0 misses
   PASS clock width lpm_top: 143 trunk nets (0 without a load), 2139 trunk wires, 729 pin stubs, 393 leaf nets, closest neighbour 0.420 um, 0 misses
   PASS tm2 spacing: 190 TopMetal2 polygons, 20 pieces wider than 5 um, 0 runs over 50 um closer than 5 um
   PASS taps lpm_top: 20 supply pins, 0 misses
   PASS the flow's corner capacitance units match sign-off's in 2 runs
   PASS partition feed: u_level2 lands 22 VDD, 22 VSS arrays on the partition's pins, 44 committed sources, 0 misses
   PASS power-report lpm_level: within the drop and current limits, see build/check/power-lpm_level.rst
   PASS power-report lpm_top: within the drop and current limits, see build/check/power-lpm_top.rst
   PASS antenna strict lpm_level: 0 markers in 31 rules
   FAIL antenna strict lpm_top: 20 markers in 31 rules

The supply reports are runs/022-power-lpm_level.rst and runs/022-power-lpm_top.rst, the strict
deck's counts runs/022-lpm_level-antenna-strict.txt and runs/022-lpm_top-antenna-strict.txt.

Strict antenna deck at the top
------------------------------

The 20 markers are four gate shapes, the two input gates of each of two top buffers, marked by Ant.b on every layer from Metal3 to TopMetal2: sg13g2_buf_2 ``place11787`` on net ``u_walker.wr_addr[0]``, which also reaches ``u_level3``'s input ``wr_addr[0]``, and ``place12575`` on ``net12577``, which reaches ``u_level4``'s ``bist_addr[5]``. The marker values lie near 508 and 593 against the ratio of 200. Neither net has a diode at the top. Inside the partition, ``wr_addr[0]`` climbs from its Metal2 pin to Metal4, runs 222 um on Metal4 and comes down to its diode ``port_diode_108`` and the hold buffer ``hold7170``, 249 um inside; ``bist_addr[5]`` has the same shape: from its Metal2 pin up to Metal4 for about 226 um, then down to ``hold7819`` and to ``port_diode_6``, 250 um inside. The partition's LEF gives each such diode's area on the pin's own layer (``ANTENNADIFFAREA 2.0154 LAYER Metal2`` on ``wr_addr[0]``), so sign-off's antenna check at the top, and the top's antenna repair, take the top's wire as protected from Metal2 up, while the strict deck counts the diode only from Metal4, the first layer that joins it to the pin. The partition's own GDS has no marker on these nets; inside it the hold buffer, too, meets the diode only through Metal4, but with little metal of its own below that layer. This was read from build/extra-drc/lpm_top/antenna.lyrdb and the two final DEFs after the run; no fix was tried in this run.

Release bars
------------

After ``make signoff``, ``make signoff-lpm_level SIGNOFF_ARGS=--release`` and then ``make
signoff-lpm_top SIGNOFF_ARGS=--release`` ran on the same build at 10 cores (nothing was rebuilt:
each make printed only the verdict): SIGNOFF PASS at both levels, 30 and 31 checks passed with
the lock and record checks among them, setup +0.149 and +0.300 ns, hold +0.049 and +0.082 ns, in
8 min 32 s and 18 min 18 s. The output is in runs/022-lpm_level-signoff-release.txt and
runs/022-lpm_top-signoff-release.txt. The drc of both notes that the kit's extra rules were not
run, as a release of over 10,000 cells.

The kit's extra DRC rules
-------------------------

``make extra-drc-<level> EXTRA_DRC_JOBS=9`` then ran on the release GDS, the partition first and
the top after it, one level at a time. The partition: 862 rules, 0 markers, 1,120 s
(runs/022-lpm_level-extra-drc.txt). The top: 862 rules and 0 markers, 31 min 22 s, the partitions as black boxes (runs/022-lpm_top-extra-drc.txt). The README's picture (12 s) was drawn
beside the partition's run. Beside the top's ran a CI run on a clean clone of af59b25 (THREADS=4,
12 passed, 0 failed) and ``make handoff``, which collected both levels' views from the release
databases (12 views a level, manifests in runs/022-handoff.txt, each naming commit 7851146 with a
clean working tree).
