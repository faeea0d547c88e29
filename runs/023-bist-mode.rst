BIST mode change: one make signoff with the select registers' paths timed (run 023)
====================================================================================

Run 023 is the ``make signoff`` of the BIST mode change. 8e43f15 gives the guard assertions in
``sram_256x64`` and ``sram_512x32`` the core reset as exemption and moves every mode's case
analysis from the BIST select registers to the macros' ``A_BIST_EN`` pins, at both levels and in
the flat timing check; 1aa04c9 adds the top bench's run ``bist_reset``. The run was to show SIGNOFF
PASS at both levels with the registers' paths timed in every mode and corner, and the new bench
run passing with assertions on.

What ran
--------

A clean clone of 8e43f15 in a new folder beside the locked limits, build/ linked to an empty
folder under /var/cache, ``make signoff THREADS=12 LEVEL_SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record``,
from 2026-12-28 07:34:49 UTC to 10:49:41 UTC (3 h 15 min), alone on the 15-core machine.
``--record`` was given because both levels' figures were expected to move (timed endpoints at
both levels, the top's synthesis), so each record check is N/A. The runs/signoff.csv that it
wrote stayed in the clone; the committed one is run 024's, which repeated this run with the same
figures (runs/024-repeat.rst).

The clone was fast-forwarded to 1aa04c9 at 07:39:44 UTC, while the partition's detailed route
ran. 1aa04c9 changes only tb/lpm_top_tb.sv, designs/lpm_top.json and documents, none of which a
flow stage reads, so every stage from synthesis to views ran on 8e43f15's inputs. The top's
sign-off, which ran later, read 1aa04c9's bench with its nine runs. In runs.csv the partition's
stages up to global route carry 8e43f15 and every later row 1aa04c9.

build/stage_times.csv is runs/023-stage-times.csv.

.. list-table:: Wall time of the main steps (runs/023-stage-times.csv)
   :header-rows: 1

   * - step
     - ``lpm_level``
     - ``lpm_top``
   * - synthesis, scan, floorplan, power grid, placement
     - 1 min 13 s
     - 3 min 21 s
   * - clock tree, global route
     - 3 min 6 s
     - 4 min 45 s
   * - detailed route
     - 49 min 36 s (14 passes, 6 markers left to the ECO stage)
     - 24 min 26 s (9 passes)
   * - ECO stage
     - 25 min 35 s
     - 19 min 22 s
   * - GDS, views of three corners, LEF antenna figures
     - 48 s
     - 1 min 36 s
   * - sign-off
     - 9 min 4 s (3 cores, beside the top's flow)
     - 14 min 49 s (12 cores)
   * - sim-checks, phys-checks (both levels)
     - 47 min, of which the strict antenna deck 5 min 8 s (partition) and 18 min 22 s (top), at 4 threads
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - hold WNS (ns)
     - markers
     - area (um2)
   * - ``lpm_level``
     - global route, after repair
     - +0.231
     - +0.131
     - overflow 0
     - 375,526
   * - ``lpm_level``
     - detailed route, 14 passes
     -
     -
     - 6 markers, routed again by the ECO stage
     -
   * - ``lpm_level``
     - ECO stage, final database extracted
     - +0.118
     - +0.054
     - 0
     -
   * - ``lpm_level``
     - ``signoff run --record``: SIGNOFF PASS lpm_level: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     - +0.118
     - +0.054
     - drc, routing, LVS clean
     - 376,091
   * - ``lpm_top``
     - global route, after repair
     - +0.338
     - +0.088
     - overflow 0
     - 397,649
   * - ``lpm_top``
     - detailed route, 9 passes
     -
     -
     - 0
     -
   * - ``lpm_top``
     - ECO stage, final database extracted
     - +0.303
     - +0.081
     - 0
     -
   * - ``lpm_top``
     - ``signoff run --record``: SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
     - +0.303
     - +0.077
     - drc, routing, LVS clean
     - 398,596

Both lock checks passed (2 of 2 items). The sign-off output of each level is in
runs/023-lpm_level-signoff.txt and runs/023-lpm_top-signoff.txt. ``make signoff`` exited with
status 2: every step passed except the strict antenna deck on the top's GDS (below).

.. list-table:: Sign-off figures against run 022 (release 1.1)
   :header-rows: 1

   * - figure
     - run 022, 7851146
     - run 023
   * - partition setup, hold (ns)
     - +0.149, +0.049
     - +0.118, +0.054
   * - partition timed endpoints, exceptions, excepted endpoints
     - 24,858, 6, 0
     - 25,374, 6, 0
   * - partition synthesis cells, placed cells, cell area (um2)
     - 9,976, 16,742, 376,693
     - 9,976, 16,700, 376,091
   * - partition power (mW)
     - 22.06
     - 22.18
   * - top setup, hold (ns)
     - +0.300, +0.082
     - +0.303, +0.077
   * - top timed endpoints, exceptions, excepted endpoints
     - 27,045, 33, 4,406
     - 27,191, 30, 4,406
   * - top synthesis cells, placed cells, cell area (um2)
     - 18,265, 24,478, 398,018
     - 18,306, 24,552, 398,596
   * - top power (mW), wire length (um)
     - 130.02, 2,761,730
     - 130.37, 2,743,561
   * - bench runs at the top, lookups per kcycle (no rebuild, rebuild)
     - 8, 1000, 981
     - 9, 1000, 981

The partition's worst setup path at sign-off is a lookup path (``p3[67]_reg`` to
``out_best[6]_reg``, func, slow), not one of the newly timed paths; the partition's layout
differs from run 022's from placement on, since the flow reads the new constraints. The top's
three fewer exceptions are the three case analyses on registers that one case analysis on the
macros' ``A_BIST_EN`` pins replaced. Synthesis merged the two equal select registers of the top's
stages, so one register, ``u_nexthop.bist_en_q_reg``, drives both top macros' ``A_BIST_EN``.

The select registers' paths
---------------------------

Sign-off's slack check judges every timed endpoint, so these paths now pass within the figures
above. To show them by name, runs/023-bist-paths.tcl (a report, not a check) read the flat design
from the run's sign-off outputs after the run, applied each mode's top constraints with each
partition's macro pins held as that mode holds them, and listed the worst setup and hold slack of
the paths that each select register launches (runs/023-bist-paths.txt, generated by it):

.. list-table:: Worst slack over func, shift and bist (ns): setup at the slow corner, hold at the fast
   :header-rows: 1

   * - launching register
     - endpoints
     - setup
     - hold
   * - ``bist_en_reg`` (the BIST controller's select)
     - 136
     - +1.663 (``u_root.r1_wdata[0]_reg``)
     - +0.299 (``u_nexthop.bist_en_q_reg``)
   * - ``bist_en_reg`` to each partition's ``bist_en_q_reg``
     - 4
     - +4.725 (``u_level2``)
     - +0.470 (``u_level4``)
   * - ``u_nexthop.bist_en_q_reg`` (both top macros' ``A_BIST_EN``)
     - 133
     - +1.808
     - +0.251 (``nexthop_write_addr[2]_reg``, scan input)
   * - each partition's ``bist_en_q_reg`` (to ``bist_en_qq_reg``, the functional hold and the banks)
     - 330
     - +0.583
     - +0.368

Setup and hold are met on all of them in each of the three modes at both corners, so on this
layout no select register's path moves ``A_BIST_EN`` by a cycle.

Bench
-----

Run ``bist_reset`` of the top bench (1aa04c9) cuts BIST by a core reset once in the root table's
test and once in the next-hop table's, checks that the reset fell inside each window, then reads
``STATUS``, ``BIST_RESULT`` and every register, loads an image and checks 64 lookups. Before the
mend it failed at the first ``clk`` edge after ``rst_n`` fell (``sram_256x64.sv:50`` in
``u_root.u_sram``; with the root's cut left out, in a scratch build, ``sram_512x32.sv:50`` in
``u_nexthop.u_sram``). In this run's sign-off the top's bench passed 13 of 13 items with its nine
runs, coverage passed (lines 99.9%, branches 99.1%), gate-level simulation 18 of 18, and mutants
passed with the same survivor as before (106, argued in "Sancerre-LPM status").

After the run, tb/sram_guard_tb.sh was added: it drives one copy of each module that checks the
rule (``sram_256x64``, ``sram_512x32``, ``level_bank``) alone in Verilator with assertions on. A
mode change right after an access with ``rst_n`` high must stop the run at the module's first
assertion, an access right after a change at its second, and a core reset that drops
``A_BIST_EN`` in mid-cycle after an access, followed by a legal change, must pass. On the present
RTL: 9 of 9 runs as expected (about 8 s). Bad inputs, each on a scratch copy of the RTL: with
``disable iff (!rst_n)`` taken out of the three modules, 3 of 9 runs not as expected (each reset
run stopped by the first assertion), FAIL; with the second assertion of ``sram_512x32`` made
always true, 1 of 9 (the next-hop entry run ran to its end), FAIL; with both of its assertions
deleted, the script stops before the runs since the file has not two assertions, FAIL. It is ``make check-sram-guard``, part
of ``make sim-checks`` and a CI step from b481c4c on; run 023 did not run it.

Own checks
----------

.. code-block:: text

   lpm_regs_tb: BENCH PASS as expected
   lpm_regs_tb: BENCH FAIL as expected
   sram model: tb/sram_model.sv matches the kit's models, all 3 planted copies fail, seed 1, 16 s: PASS
   reset x lpm_level RTL: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 0 s: PASS
   reset x lpm_top RTL: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 0 s: PASS
   scan shift lpm_level: 8 chains, lengths 441 to 441, 3528 of 3528 flops on chains, 0 lockup latches, 601 shift cycles, 1280 bits compared, 0 chains differing, 15 s: PASS
   reset x lpm_level final.v: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 5 s: PASS
   scan shift lpm_top: 9 chains, lengths 95 to 2130, 17135 of 17135 flops on chains, 32 lockup latches, 2290 shift cycles, 3475 bits compared, 0 chains differing, 268 s: PASS
   reset x lpm_top final.v: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 18 s: PASS
   bist netlist final.v: 3 of 3 cases pass, zero delay, 555 s: PASS
   PASS flat timing func slow: setup WNS 0.118 ns TNS 0.000 ns, hold WNS 0.227 ns TNS 0.000 ns
   PASS flat timing func fast: setup WNS 2.538 ns TNS 0.000 ns, hold WNS 0.054 ns TNS 0.000 ns
   PASS flat timing shift slow: setup WNS 21.436 ns TNS 0.000 ns, hold WNS 0.227 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.452 ns TNS 0.000 ns, hold WNS 0.054 ns TNS 0.000 ns
   PASS flat timing bist slow: setup WNS 0.118 ns TNS 0.000 ns, hold WNS 0.227 ns TNS 0.000 ns
   PASS flat timing bist fast: setup WNS 2.538 ns TNS 0.000 ns, hold WNS 0.054 ns TNS 0.000 ns
   flat timing: 0 of 6 mode and corner runs failed
   PASS clock skew slow: insertion 1.437 to 3.170 ns, skew 1.734 ns, worst partition offset +0.159 ns (limit 0.300)
   PASS clock skew fast: insertion 0.561 to 1.311 ns, skew 0.750 ns, worst partition offset +0.122 ns (limit 0.300)
   PASS utilization lpm_level: 58.44% (16700 cells, 376091 um2, over 643558 um2 of core less 4 macros), at least 56.0%
   PASS em: 204229 segments and vias at 1.25 x peak, worst Metal1 at 32.2% of 60% of the LEF limit
   PASS em: 342036 segments and vias at 1.25 x peak, worst Metal1 at 34.2% of 60% of the LEF limit
   PASS clock width lpm_level: 542 trunk nets (3 without a load), 7021 trunk wires, 1835 pin stubs, 710 leaf nets, closest neighbour 0.420 um, 0 misses
   PASS clock width lpm_top: 139 trunk nets (0 without a load), 2140 trunk wires, 742 pin stubs, 392 leaf nets, closest neighbour 0.420 um, 0 misses
   PASS tm2 spacing: 190 TopMetal2 polygons, 20 pieces wider than 5 um, 0 runs over 50 um closer than 5 um
   PASS taps lpm_top: 20 supply pins, 0 misses
   PASS the flow's corner capacitance units match sign-off's in 2 runs
   PASS partition feed: u_level2 lands 22 VDD, 22 VSS arrays on the partition's pins, 44 committed sources, 0 misses
   PASS power-report lpm_level: within the drop and current limits, see build/check/power-lpm_level.rst
   PASS power-report lpm_top: within the drop and current limits, see build/check/power-lpm_top.rst
   PASS antenna strict lpm_level: 0 markers in 31 rules
   FAIL antenna strict lpm_top: 50 markers in 31 rules

The flat timing check holds each partition's four bank ``A_BIST_EN`` pins and fails unless it
finds four. The supply reports are runs/023-power-lpm_level.rst and runs/023-power-lpm_top.rst.
The placed cells include 266 antenna diodes a partition and 301 at the top (counted in the final
DEFs).

Strict antenna deck at the top
------------------------------

50 markers (runs/023-lpm_top-antenna-strict.txt): ten gate shapes, the two input gates of each of
five cells, marked by Ant.b on several layers each (read from build/extra-drc/lpm_top/antenna.lyrdb
and the final DEFs after the run):

.. list-table::
   :header-rows: 1

   * - cell
     - net
     - ratio against 200
     - layers marked
   * - top buffer ``place11739``
     - ``u_walker.wr_addr[5]``, into ``u_level3``'s ``wr_addr[5]``
     - 696.7
     - Metal3 to TopMetal2
   * - top buffer ``place11724``
     - ``u_walker.wr_data[12]``, into ``u_level5``'s ``wr_data[12]``
     - 640.2
     - Metal3 to TopMetal2
   * - partition input hold cell ``hold7201`` inside ``u_level4``
     - ``bist_addr[2]``, with the partition's ``port_diode_3``
     - 1141.3
     - Metal3 to TopMetal2
   * - partition input hold cell ``hold7280`` inside ``u_level2``
     - ``bist_addr[0]``, with the partition's ``port_diode_1``
     - 313.9
     - Metal4 to TopMetal2
   * - top flop ``u_fence.req_subtree[26]_reg``, pin D
     - ``fence_request_subtree[26]``, from ``u_level5``'s output ``fence_subtree[2]``, with the top's diode ``load_diode_101``
     - 231.3
     - Metal2 to TopMetal2

The first four are the class of run 022's two nets: a partition input whose diode the partition
joins only above the pin's layer, while the partition's LEF gives the diode's area on the pin's
layer, so sign-off's antenna check at the top and the top's repair take the top's wire as
protected. Run 022 had two such nets (20 markers); the new layout has four, two of them marked at
gates inside the partition. The fifth is the same on an output: inside the partition the buffer
``output6941`` reaches its Metal2 pin ``fence_subtree[2]`` through Metal3, leaving some 207 um of
Metal2 from the pin without a diffusion below Metal3, while the LEF gives the buffer's diffusion
on Metal2; at the top that Metal2 runs on about 51 um to the flop's D, and the top's diode
``load_diode_101`` is joined to it through Metal3 as well (read from both final DEFs after the
run). The partition's own GDS has 0 markers. The row stays in
signoff/pending; no fix was tried in this run.

Not run
-------

``signoff run --release``, the kit's extra DRC rules, ``make phys-checks-self-test`` and
``make handoff`` were not run on this build. The README's picture was drawn from this run's GDS
after the run (``flow/layout_picture.py``, runs/lpm_top-run023.png). Release 1.1 stays 7851146;
this run is of main.
