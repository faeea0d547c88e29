Release run: one make signoff from a clean checkout
===================================================

Run 018 is release 1.0's ``make signoff``. The commit was 755efb3 on main. It was cloned afresh into an empty folder, build/ was linked to an empty folder under /var/cache, and ``make signoff THREADS=8`` ran alone on the 15-core, 48 GB machine, from 2026-12-26 23:15:50 to 2026-12-27 03:54:26 UTC (4 h 38 min). No stage was run by hand and nothing was taken from an earlier build.

What ran
--------

``make signoff`` ran its four steps in order: ``signoff-flows`` (the partition from synthesis to its views, then its sign-off at 6 cores beside the top's flow at 8 threads, from synthesis to its views), ``signoff-lpm_top``, ``sim-checks`` and ``phys-checks``. build/stage_times.csv, copied to runs/018-stage-times.csv, has the wall time of every OpenROAD stage and of each sign-off run. Synthesis, GDS, views and the own checks are not timed there; their times below come from the release log and the files' dates.

.. list-table:: Wall time of each step
   :header-rows: 1

   * - step
     - level
     - wall time
   * - synthesis
     - ``lpm_level``
     - 14 s
   * - synthesis (beside the partition's)
     - ``lpm_top``
     - 37 s
   * - scan, floorplan, power grid, placement
     - ``lpm_level``
     - 1 min 37 s
   * - clock tree
     - ``lpm_level``
     - 2 min 8 s
   * - global route
     - ``lpm_level``
     - 2 min 27 s
   * - detailed route, 14 passes
     - ``lpm_level``
     - 1 h 26 min
   * - ECO stage
     - ``lpm_level``
     - 30 min 27 s
   * - GDS and views
     - ``lpm_level``
     - 1 min 20 s
   * - sign-off, 6 cores, beside the top's flow
     - ``lpm_level``
     - 10 min 43 s
   * - scan, floorplan, power grid, placement
     - ``lpm_top``
     - 6 min 2 s
   * - clock tree
     - ``lpm_top``
     - 2 min 30 s
   * - global route
     - ``lpm_top``
     - 3 min 2 s
   * - detailed route, 9 passes
     - ``lpm_top``
     - 1 h 3 min
   * - ECO stage
     - ``lpm_top``
     - 22 min 17 s
   * - GDS and views
     - ``lpm_top``
     - 1 min 42 s
   * - sign-off, 8 cores
     - ``lpm_top``
     - 20 min 38 s
   * - sim-checks
     - both
     - 21 min 21 s
   * - phys-checks
     - both
     - 13 min 16 s
   * - make signoff in all
     - 
     - 4 h 38 min

The partition's stages repeat run 017's exactly: its placement, tree, global route and ECO stage printed the same figures, and its final DEF and netlist are byte-identical to run 017's. Its GDS differs only in the date fields of its library and structure records (206 structure records and the library record, the same 2,722,338 records otherwise), so the kit's extra DRC rules of run 017 (862 rules, no marker) apply to the release's partition GDS. The top's stages also repeat run 017's (commit 9c42331 for its ECO stage): the same figures at every stage, and its final DEF and netlist are byte-identical to that run's.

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
     - 
     - overflow 0
   * - ``lpm_level``
     - ECO stage, final extraction
     - +0.137
     - 
     - 0
   * - ``lpm_level``
     - ``signoff run``: SIGNOFF PASS lpm_level: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     - +0.187
     - +0.049
     - drc, routing, LVS clean
   * - ``lpm_top``
     - global route after repair
     - +0.321
     - 
     - overflow 0
   * - ``lpm_top``
     - ECO stage, final extraction
     - +0.109
     - 
     - 0
   * - ``lpm_top``
     - ``signoff run``: SIGNOFF PASS lpm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
     - +0.109
     - +0.081
     - drc, routing, LVS clean

The sign-off output of each level is in runs/018-lpm_level-signoff.txt and runs/018-lpm_top-signoff.txt. Its record check compared each level's figures with runs/signoff.csv and passed (17 and 19 figures). Its lock check printed N/A, since the clone's folder had no locked limits beside it; ``signoff run --only lock`` with the same configuration files in the working checkout passed at both levels.

The project's own checks, in the same run:

.. code-block:: text

   lpm_regs_tb: BENCH PASS as expected
   lpm_regs_tb: BENCH FAIL as expected
   sram model: tb/sram_model.sv matches the kit's models, all 3 planted copies fail, seed 1, 16 s: PASS
   reset x lpm_level RTL: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 0 s: PASS
   reset x lpm_top RTL: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 1 s: PASS
   scan shift lpm_level: 8 chains, lengths 441 to 441, 3528 of 3528 flops on chains, 0 lockup latches, 601 shift cycles, 1280 bits compared, 0 chains differing, 16 s: PASS
   reset x lpm_level final.v: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 6 s: PASS
   scan shift lpm_top: 9 chains, lengths 95 to 2131, 17135 of 17135 flops on chains, 32 lockup latches, 2291 shift cycles, 3484 bits compared, 0 chains differing, 244 s: PASS
   reset x lpm_top final.v: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 23 s: PASS
   bist netlist final.v: 3 of 3 cases pass, zero delay, 940 s: PASS
   PASS flat timing func slow: setup WNS 0.109 ns TNS 0.000 ns, hold WNS 0.234 ns TNS 0.000 ns
   PASS flat timing func fast: setup WNS 2.503 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns
   PASS flat timing shift slow: setup WNS 21.246 ns TNS 0.000 ns, hold WNS 0.234 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.437 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns
   PASS flat timing bist slow: setup WNS 0.109 ns TNS 0.000 ns, hold WNS 0.313 ns TNS 0.000 ns
   PASS flat timing bist fast: setup WNS 2.503 ns TNS 0.000 ns, hold WNS 0.087 ns TNS 0.000 ns
   flat timing: 0 of 6 mode and corner runs failed
   PASS clock skew slow: insertion 1.485 to 3.191 ns, skew 1.706 ns, worst partition offset +0.173 ns (limit 0.300)
   PASS clock skew fast: insertion 0.584 to 1.302 ns, skew 0.719 ns, worst partition offset +0.108 ns (limit 0.300)
   PASS utilization lpm_level: 58.51% (16716 cells, 376546 um2, over 643558 um2 of core less 4 macros), at least 56.0%
   PASS em: 204384 segments and vias at 1.25 x peak, worst Metal1 at 31.4% of 60% of the LEF limit
   PASS em: 341781 segments and vias at 1.25 x peak, worst Metal1 at 30.5% of 60% of the LEF limit
   PASS clock width lpm_level: 536 trunk nets (3 without a load), 7201 trunk wires, 1910 pin stubs, 708 leaf nets, closest neighbour 0.420 um, 0 misses
   PASS clock width lpm_top: 142 trunk nets (0 without a load), 2162 trunk wires, 704 pin stubs, 394 leaf nets, closest neighbour 0.420 um, 0 misses
   PASS tm2 spacing: 180 TopMetal2 polygons, 0 pieces wider than 5 um, 0 runs over 50 um closer than 5 um
   PASS taps lpm_top: 20 supply pins, 0 misses
   PASS the flow's corner capacitance units match sign-off's in 2 runs
   PASS power-report lpm_level: within the drop and current limits, see build/check/power-lpm_level.rst
   PASS power-report lpm_top: within the drop and current limits, see build/check/power-lpm_top.rst

The supply reports are runs/018-power-lpm_level.rst and runs/018-power-lpm_top.rst.

After the run, ``make handoff`` in the same clone collected both levels' views from the release databases into build/handoff (12 views a level, manifests in runs/018-handoff.txt, each naming commit 755efb3 with a clean working tree).

.. image:: lpm_top-run018-band.png

The picture shows the band of the top's final database, its standard cells between the partitions.

Extra DRC rules and antennas
----------------------------

After the release bars, the kit's extra DRC rules ran on both levels' GDS, each alone on the machine, with 862 rules and no marker, and a strict copy of the kit's antenna deck marked eight nets over its ratio of 200. runs/018-extra-drc-and-antennas.rst is the record.

Release bars
------------

After ``make signoff``, ``make signoff-lpm_level SIGNOFF_ARGS=--release`` and then ``make signoff-lpm_top SIGNOFF_ARGS=--release`` ran on the same build (nothing was rebuilt): SIGNOFF PASS at both levels, setup +0.187 and +0.109 ns, hold +0.049 and +0.081 ns, in 10 min 41 s and 22 min 4 s. The output is in runs/018-lpm_level-signoff-release.txt and runs/018-lpm_top-signoff-release.txt. The drc of both notes that the kit's extra rules were not run, as a release of over 10,000 cells.
