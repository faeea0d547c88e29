Fence table stage, sign-off's corner capacitance and the second pass of both levels
===================================================================================

Run 013 left the partition 0.176 ns short of setup at sign-off (0.26 ns below the flow's own
final figure), with a hold miss, 40 router markers, 8 LVS shorts and 16 antenna nets, and the top
0.543 ns short on the fence table's version lookups. This run finds why the flow's final slack
read better than sign-off's, changes the partition's global route and repair margins, adds a
second request register to the fence table, and takes both levels through detailed routing again.
It also runs the top of run 013 through a full ``signoff run`` with nothing else large beside it.

The partition ran through ``make views-lpm_level`` in a checkout of its own (build under
/var/cache, 8 threads), from global route on, since nothing before it changed. The top was run
stage by stage with the flow's scripts in make's order (8 threads from synthesis), in another
checkout: the flow edits of this run change the partition's stamps, so make would have rebuilt
the partition there. Both ran the flow and RTL of commit f7be3a8.

.. image:: lpm_level-final.png

Sign-off's corner capacitance
-----------------------------

Sign-off extracts once with the kit's rules and writes one SPEF per corner. Their headers differ
only in the capacitance unit:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow read its own extraction at the nominal unit at every corner, so its final slack and its
Liberty views were 12% light on wire capacitance at the slow corner and 12% heavy at the fast
one. ``corner_spef`` (flow/lib/procs.tcl) now writes the same units into the flow's corner copies,
which the final report and the views read. On this run's partition the flow's final report and
sign-off then agree to the picosecond: -0.279 ns both.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason (run 013 unless named)
   * - partition global-route adjustments 0.4, 0.3 and 0.1 (from 0.3, 0.2, 0.1)
     - Metal2 and Metal3 at 51% and 62% of their global capacity, Metal4 and Metal5 at 16% and
       31%, and the last 40 markers on Metal2. Judged at global route on run 013's tree: no
       overflow, 1% more wire; 0.65 and 0.5 with 0.15 above disabled the clock's non-default rule
       for congestion
   * - partition setup margin 0.3 ns and hold margin 0.15 ns at global route (from 0.05, 0.1)
     - global route read -0.021 ns after repair and sign-off -0.176 ns; hold fell from +0.097 ns
       there to -0.035 ns at sign-off
   * - antenna margin 50% at both levels (from 30%)
     - 16 partition nets up to a ratio of 395.6, 103 top nets up to 802.7 (sign-off's antenna reports)
   * - top tree repair margin 0.6 ns (from 0.1), top global-route setup margin 0.3 ns (from 0.05)
     - the top stood at +0.069 ns after the tree and -0.855 ns at global route, where repair
       stopped at -0.334 ns
   * - the top's BIST select register and its copy beside the next-hop SRAMs freed for repair
     - 18 slew pins on their nets at sign-off, the top SRAMs' ``A_BIST_EN`` at 5.95 ns against 1 ns
   * - fence table: a second request register that holds each subtree's version
     - see below
   * - electromigration script: a via resistor is matched to the via that lies within 2 um of the
       rectangle between its two nodes
     - on the top's new grid the solver puts the two nodes of each ring-crossing via 3.6 um from
       it, on either side, and 11 resistors matched nothing

Fence table
-----------

The top's sign-off path ran from a registered request's subtree through a 256-way read of the
stored versions, the compare, and the 256-way decode into the fence bits, in one cycle. Its
cells drive long nets with weak outputs (a ``nor2_1`` with 120 fF at 1.54 ns slew and an
``inv_1`` with 163 fF at 1.14 ns, then a 1.52 ns stage), and repair at the tree and at global
route did not close it. The RTL now reads the version in a second request register, with a
commit of that cycle applied, so that the register holds the version that the table holds when
it compares. The table acts on a request one cycle later than before (two cycles after it
arrives); a commit still wins over a request that it meets in either stage. The reason for this
change after RTL freeze is the sign-off setup report of run 013 and the trials below.

``signoff run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants`` on the changed
RTL: bench 12 of 12, coverage and mutants pass. The top's synthesis grows from 16,898 to 18,271
cells (276,443 to 291,028 um2). The Murphi pipeline model applies a fence request at the end of
the cycle in which its lookup leaves level 5 and was not run again; the extra cycle is argued in
"Sancerre-LPM protocol models", not checked.

Trials of the top at global route (estimates), 4 threads, on run 013's partition:

.. list-table::
   :header-rows: 1

   * - top
     - after the tree
     - global route
     - after repair
     - after the second repair
   * - run 013 (make)
     - +0.069
     - -0.855
     - -0.337
     - -0.334
   * - this run's margins, old fence table
     - +0.030
     - -0.855
     - -0.279
     - -0.242
   * - this run's margins, second request register
     - +0.369
     - -0.192
     - +0.318
     - +0.318

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - global route, after repair (estimate)
     - -0.021 ns, hold +0.097 ns
     - +0.054 ns, hold +0.106 ns
   * - detailed route
     - 14 passes, 2 h 24 min, 40 markers
     - 14 passes, 1 h 34 min, 1 marker (``clk`` and ``scan_in[5]`` at the south pins)
   * - flow's final report (sign-off's corner capacitance from this run)
     - +0.088 ns, hold -0.005 ns
     - -0.279 ns, hold +0.011 ns
   * - sign-off setup
     - -0.176 ns, 9 endpoints
     - -0.279 ns, 1 endpoint
   * - sign-off hold
     - -0.035 ns
     - +0.011 ns
   * - slew
     - 2 pins
     - 4 pins, up to 2.585 ns against 2.507 ns (window clock-gate enables)
   * - antenna
     - 16 nets, up to a ratio of 395.6
     - 20 nets, up to a ratio of 743.7
   * - routing check, LVS
     - 40 markers, 8 shorts
     - clean, clean
   * - cell area, utilization
     - 356,747 um2, 57.33%
     - 373,277 um2, 59.99%

Sign-off was ``signoff run signoff/lpm_level.toml --only`` with every check but drc (SIGNOFF FAIL
only because three pending rows of run 013 matched nothing). Its drc check was started and then
stopped, to leave memory for the top's drc (below); it has not run on this partition.

The setup miss is one path, from bank 2's read-data register through the version and syndrome
logic to ``out_best[3]_reg``: an ``inv_1`` drives 216 fF (1.00 ns) and two ``o21ai_1`` drive 60
and 72 fF (1.13 and 0.90 ns). The router's one marker is Metal2 spacing between the clock and
``scan_in[5]`` pins at the south edge, which sign-off's routing check passes. The antenna nets
grew although repair on the global routes left none at a 50% margin: detailed routing lengthens
them further (``net8166`` reaches 743.7 on Metal3), so only a repair on the routed wires will
settle them. The maxima that runs/013 and the pending list gave for run 013 (256.6 at the
partition, 309.4 at the top) were the largest of the first nets that sign-off's summary names,
not of all nets: sign-off's antenna report gives 395.6 (``bist_clear``, Metal2) and 802.7
(``bist_addr[4]``, Metal4).

Own checks on this partition: utilization 59.99% PASS, electromigration worst Metal1 at 30.6% of
the bar PASS, clock width PASS (0 misses, from 21), scan shift PASS (8 chains of 441), reset
four-state PASS.

Top
---

The top of run 014 ran on run 014's partition (its views, abstract and GDS), at 8 threads from
synthesis:

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - after the tree (estimate)
     - +0.069 ns
     - +0.112 ns
   * - global route, after the second repair (estimate)
     - -0.334 ns
     - +0.315 ns
   * - detailed route
     - 10 passes, 1 h 42 min, 383 markers
     - 10 passes, 1 h 57 min, 1,062 markers
   * - flow's final report
     - -0.055 ns (nominal capacitance)
     - -0.024 ns, hold +0.054 ns (sign-off's corner capacitance)
   * - antenna nets at sign-off
     - 103, up to a ratio of 802.7
     - 71, up to a ratio of 817.8

The router's markers doubled and stayed in the same places: the pin fields of the lower west
partition (x 800 to 900 um, y 700 to 800 um) and of the two east partitions (x 2,500 to 2,600 um,
y 700 to 800 and 1,000 to 1,100 um), where the control pins of each partition sit at one track's
pitch in its 50 um column gap and the top's branch buffers and input diodes stand beside them.
The cause is not yet settled; the pin field, not the fence table, is where the markers are.

``signoff run signoff/lpm_top.toml --only`` on this top with every check but drc and the
function checks (bench, coverage and mutants ran on this RTL above; gatesim did not run): SIGNOFF
FAIL, 17 passed. Setup -0.024 ns on one endpoint, the new register's 256-way version read
(``u_fence.req_subtree[2]_reg`` to ``u_fence.req2_current[1]_reg``); hold +0.092 ns; no slew,
capacitance or fanout pin over (the BIST enables are repaired); IR passes; RTL equivalence passes;
71 antenna nets; the router's 1,062 markers with 440 shorts in the trace; 19 LVS shorts, and LVS
cannot count the partition as clean until it signs off.

Own checks on run 014's top and partition (``make phys-checks`` with the partition's sign-off
folder): flat timing fails 2 of 6 runs, setup -0.252 ns at the slow corner in func and bist on
the partition's own path inside each placement, with hold passing in every run; cross-level clock
arrival +0.276 ns (slow) and +0.153 ns (fast) against 300 ps, PASS; electromigration PASS at both
levels (worst Metal1 at 30.6% and 25.7% of the bar); TopMetal2 spacing and taps PASS; the top's
clock-trunk width check finds 16 misses, the APB clock beside ``apb_psel`` at its west-edge pin
and the core clock's root net beside a scan lockup latch's output.

Run 013's top, full sign-off
----------------------------

``signoff run signoff/lpm_top.toml --record`` on run 013's top and partition, at 4 cores, with
no other large run beside it for most of its time (the largest drc deck reached about 16 GB,
and the decks about 40 GB together; this session's own runs were stopped whenever less than 2 GB stayed
free). It ended after 5 h 9 min with SIGNOFF FAIL: 23 checks passed; drc and lvs failed;
routing, antenna, slack, electrical and levels are open. This is the first full run of the top
whose drc completed.

.. code-block:: text

   FAIL  drc   3 of 10 items passed, 18520 s
     rule/M2.a 8, rule/M2.b 48, rule/M3.b 9, rule/M4.b 5, rule/M5.b 5
     rule/metal1_pin_Offgrid 16384, rule/topmetal2_pin_Offgrid 64
   ERROR lvs   11 of 13 items passed (29 shorts; the partition is not signed off)
   PASS  rtl, mutants, gatesim, ir, power, equiv, bench, coverage and 15 more

The metal and spacing markers lie at the top's route markers and, inside the four placements, at
run 013's partition markers (the partition's x 937, y 372 um). The 16,384 Metal1 pin shapes (the
report's cap) lie inside the kit's 512x64 SRAM cells: a scan of run 014's partition GDS finds
3,180 pin shapes off the 5 nm grid in RM_IHPSG13_1P_BLDRV, RSC_IHPSG13_WLDRVX8 and
RSC_IHPSG13_CBUFX8. Each level's sign-off black-boxes its own SRAMs, but the top checks inside the
partitions. The 64 TopMetal2 pin shapes are the top's supply pins: each is 10 um wide and centred
on a position such as x = 343.088 um, so its edges are off the 5 nm grid.

Own checks on run 013's top with this run's scripts: flat timing 4 of 6 runs failed (setup
-0.543 ns, the fence lookups; hold -0.035 ns inside run 013's partitions); cross-level clock
arrival passes (+0.297 ns slow, +0.169 ns fast, against 300 ps); electromigration passes with the
new via matching (worst Metal1 at 38.4% of the bar).

Still open
----------

- Repair on the routed wires at both levels, for the partition's one setup path, its 4 slew pins
  and both levels' antenna nets. Repair on global routes cannot see what detailed routing adds.
- The top's router markers at the partitions' pin fields.
- The top's supply pin positions on the 5 nm grid, and the partitions' SRAMs taken as black boxes
  at the top.
- drc on run 014's partition and top, and a full ``signoff run`` of each.
