Weak drivers, clock-rule spacing after the ECO stage, and the first make signoff of both levels
===============================================================================================

Run 016 left the partition at -0.247 ns after its ECO stage, with single-size gates driving long
routed nets, and both levels with wires closer to the clock trunks than the clock rule's spacing.
This run fixes both at their cause and is the first ``make signoff`` (8 threads, partition
sign-off at 6 cores beside the top's flow) to take both levels from synthesis to sign-off on the
partition's routed views. The partition's stages ran at commit 00ad752 up to detailed routing and
at 4e7c6a2 from the ECO stage on; the top's stages ran at 4e7c6a2.

Weak drivers
------------

At run 016's global route the worst path (``p3[67]_reg`` to ``out_best[1]_reg``) passed two
sg13g2_o21ai_1 cells driving 61 and 79 fF at 0.94 and 1.20 ns. The cell has one size, so sizing
cannot help, and setup repair did not buffer it: its log ends "Unable to repair all setup
violations" at +0.021 ns, and hold repair (1,307 buffers) and the incremental route then took the
stage to -0.098 ns. The same kind of gate drove the window's clock-gate enables
(``u_window.g_entry[N].u_gate.u_cell/GATE``) at 1.9 ns at global route and 2.3 to 2.6 ns once
routed, over the Liberty's 2.5 ns limit.

Global-route parasitics were compared net by net with the routed extraction of run 016 (16,704
nets). For nets over 40 fF the ratio of extracted to estimated wire capacitance has a median of
0.99 to 1.05, with a tenth of the nets above 1.18 to 1.27, so the estimate is not biased; the
critical nets lay in that upper tail (61 to 81 fF, 133 to 174 fF).

``buffer_weak_drivers`` (flow/lib/procs.tcl) now runs at global route before repair at both
levels: every net whose driver is a logic gate (not a buffer, inverter, register or macro), with a
slow-corner output slew over 0.7 ns and a setup slack under 1.0 ns, gets an sg13g2_buf_2, _4 or
_8 beside the driver, by the net's load. On run 016's tree it buffered 81 nets:

.. code-block:: text

   run 016 (e516fee): global_route_repaired: worst slack -0.098 ns, tns -0.17 ns, hold worst slack 0.147 ns, cell area 375693 um2
   run 017 (00ad752): weak drivers buffered: 81
                      global_route_repaired: worst slack 0.237 ns, tns 0.00 ns, hold worst slack 0.147 ns, cell area 376102 um2

At the top it buffered 52 nets, and global route read +0.321 ns after repair.

Clock-rule spacing after the ECO stage
--------------------------------------

The ECO stage holds every untouched clock-rule net as special wiring while the router runs, and
the router keeps only the technology's spacing from it. Run 016's final partition had 71 wire
pieces of other nets closer to a clock trunk than the rule's 0.42 um (21 misses in the clock-width
check's count), where its route stage had left 13. The stage now finds those pieces itself
(``clock_spacing_misses`` in flow/eco_route.tcl), routes the other nets again while each clock
wire there is held wider by the rule's extra spacing, then routes the clock nets of what is left
afresh under their rule, and ends on a plain route. On run 016's final partition (a trial at 4
threads) this took 71 pieces to 37 and then 27, with 0 router markers, in 42 minutes; two rounds
of the first kind instead left 19. What stayed lay in the window's cluster of 32 gated entry
clocks beside the core clock's root (x 848 to 875 um, y 349 to 370 um).

In this run's partition the ECO stage's own routes left 39 pieces; rerouting 8 other nets beside
widened clock wires left 12, and routing 4 clock nets afresh left none:

.. code-block:: text

   clock spacing misses after routing: 39
   clock spacing: 8 other nets routed again beside wider clock wires, 12 misses left
   clock spacing: 4 clock nets routed again, 0 misses and 0 markers left

Partition
---------

.. image:: lpm_level-run017.png

.. list-table::
   :header-rows: 1

   * - stage
     - run 016, e516fee
     - run 017
   * - tree, WNS and hold
     - +0.103 ns, +0.045 ns
     - +0.103 ns, +0.045 ns
   * - global route before repair
     - -0.641 ns
     - -0.641 ns
   * - global route after repair, WNS and hold
     - -0.098 ns, +0.147 ns
     - +0.237 ns, +0.147 ns, overflow 0
   * - cell area at global route
     - 375,693 um2
     - 376,102 um2
   * - detailed route, 14 passes at 8 threads
     - 4 markers, 1 h 50 min
     - 0 markers, 1 h 23 min (markers after passes 0, 5, 8, 13: 14,082, 74, 29, 0)
   * - routed and extracted, WNS and hold
     - -0.234 ns, -0.025 ns
     - -0.028 ns, -0.003 ns (bank 0's ``read_data[8]_reg``, an sg13g2_sdfrbpq_1 driving 201 fF)
   * - ECO stage, final database extracted
     - -0.247 ns, +0.036 ns, 0 markers
     - +0.137 ns, +0.049 ns, 0 markers, 0 clock spacing misses, 31 minutes

Partition sign-off
------------------

The make signoff run's own sign-off of the partition (6 cores, 9 min 17 s, beside the top's
flow) passed every check but two. The slack check failed on the pending row for the partition's
setup, under which nothing failed any more, and the record check failed on the wire length,
1,666,500 um against 1,621,100 um recorded for run 015 (2.8%, over the 2% band). With the row
taken out, ``make signoff-lpm_level SIGNOFF_ARGS=--record`` ran sign-off again on the same
database and gave SIGNOFF PASS, with setup +0.187 ns, hold +0.049 ns, drc (590 rules, the kit's
extra rules left out), routing, LVS and antennas clean (runs/017-lpm_level-signoff.txt).
``make extra-drc-lpm_level`` then ran the kit's extra rules too (862 rules, 21 minutes at 4 cores,
beside the top's detailed route rather than alone on the machine) and found no marker
(runs/017-lpm_level-extra-drc.txt). The project's clock-width check on the final database
passes: 536 trunk nets, closest neighbour 0.420 um, 0 misses.

Top
---

The top read the partition's routed views (LEF, and Liberty written one corner a session).

.. list-table::
   :header-rows: 1

   * - stage
     - run 017, 4e7c6a2
   * - tree, WNS and hold
     - -0.003 ns, +0.042 ns (register to register +0.374 ns)
   * - global route before repair
     - -0.589 ns
   * - global route after repair (52 weak drivers buffered), WNS and hold
     - +0.321 ns, +0.057 ns, overflow 0, 401,322 um2
   * - detailed route at 8 threads
     - 0 markers after 9 passes, 51 minutes (markers after passes 0, 3, 5, 8: 24,051, 802, 21, 0)
   * - routed and extracted, WNS and hold
     - +0.110 ns, +0.072 ns
   * - ECO stage, final database extracted
     - -0.755 ns (tns -37.21 ns), +0.072 ns, 0 markers, 0 clock spacing misses by the stage's own count

The ECO stage's repair found 4 slew, 1 fanout and 5 capacitance violations on the routed wires
and inserted 4 buffers in 10 nets. One of them, ``fanout13851``, an sg13g2_buf_1 inserted by the
fanout repair on the fence table's clear net (from ``bist_done_reg``), drove 312 fF at 1.97 ns
once routed. Repair could not judge it: its net had no parasitics (EST-0027), and setup repair
reported no violation. The final extraction read -0.755 ns on ``bist_done_reg`` to
``u_fence.fence[223]_reg``, 118 endpoints failing, where the routed extraction had read
+0.110 ns with or without the BIST enable held. The make signoff run's sign-off of the top was
stopped once this was seen, with these results so far: setup -0.755 ns in func and bist at the slow
corner on that path, capacitance 311.7 fF on ``fanout13851/X`` against 300 fF in every mode, the
antenna check clean (its pending row then had nothing under it), and lock, design, size,
placement, structure, bench, grid, crossings, parasitics, corners, coverage, exceptions, clocks,
constrained, gatesim, sdc, macros, power and equiv passing; routing, LVS, drc, IR, rtl and
mutants had not ended.

The top's ECO stage now repairs, routes and extracts once more while its extraction misses setup
or hold (commit 44c5aaa), so that the second round repairs on wires that include the first
round's buffers.

Two further forms of the top's ECO stage were run:

- Commit 44c5aaa repeated repair, route and extraction once more while the extraction missed
  setup or hold. The second round's repair resized one cell, and its detailed route stopped on a
  diagonal wire at an output port (``[ERROR DRT-1010] Unsupported non-orthogonal wire ... on net
  res_tag[5]``), so the stage failed.
- Commit e1dbf09 went back to one round and left sg13g2_buf_1 and sg13g2_buf_2 out of the stage's
  repair. repair_design then split the same net (8 gates and 2 antenna diodes against the
  Liberty's fanout limit of 8) with an sg13g2_dlygate4sd3_1, the smallest cell left that buffers,
  which drove the same 312 fF with a 1.985 ns delay; the final extraction read -0.641 ns
  (tns -25.52 ns), hold +0.072 ns, 0 router markers and 0 clock spacing misses.

Sign-off of the top of e1dbf09 (``make signoff-lpm_top SIGNOFF_ARGS=--record``, 21.5 minutes at 8
cores) failed only slack and electrical, both on that one cell:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 228 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout13851/X 312 fF (at most 300)
   FAIL  slack        58 of 60 items passed, 233 s
           fail setup/func/slow_1p08V_125C: -0.64101 ns (at least 0), bist_done_reg/Q to u_fence.fence[223]_reg/D; 95 of 7013 endpoints miss, by 25.52 ns in all
   PASS  routing      6 of 6 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  lvs          12 of 12 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record

drc passed at the top with the partition's GDS inside it: the 16,384 Metal1 pin shapes off grid
that run 013's top drc found inside the kit's SRAM cells within the partitions did not appear
once the partition had its own passing sign-off run on the same GDS. Hold passed in every mode.

Commit 9c42331 leaves the three delay cells out of the ECO stage's repair as well. A trial of
that stage on the same routed top (4 threads, outside make) read +0.109 ns, hold +0.072 ns, 0
router markers and 0 clock spacing misses on its final extraction.

Top sign-off
------------

``make signoff-lpm_top SIGNOFF_ARGS=--record`` on the top of 9c42331 (its ECO stage rerun, final
extraction +0.109 ns, hold +0.072 ns) gave SIGNOFF PASS in 20 minutes at 8 cores: setup
+0.109 ns and hold +0.081 ns over every mode and corner, electrical, routing, LVS (the partition
inside it too), drc, antennas and IR clean, 130.05 mW (runs/017-lpm_top-signoff.txt). The
project's clock-width (142 trunk nets, closest neighbour 0.420 um, 0 misses), TopMetal2 spacing
and tap checks pass on it. Flat timing, the cross-level skew check, the top's electromigration
and supply report, and the kit's extra DRC rules at the top have not run on it.

.. image:: lpm_top-run017-band.png

Both levels are now signed off, but each by a sign-off run with ``--record`` after the make
signoff run, not by one ``make signoff`` from a clean checkout.
