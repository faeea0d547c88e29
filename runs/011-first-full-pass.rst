First full pass of the partition
================================

The partition was taken from its global route at 5aa53fd (runs/008) through detailed routing,
GDS and hand-off views, and ``signoff run signoff/lpm_level.toml --record`` ran on the result at
0fa39a3. The flow, the RTL and the global-route database are those of runs/008. The top's
detailed route on the partition's clock-tree abstract was still running when this record was
written, so the top has no result here.

.. image:: lpm_level-final.png

Detailed routing
----------------

The route stage now stops after its fourteenth pass (passes 0 to 13) and saves the database.
At eight threads the passes took 2 hours 5 minutes, with the markers falling as in the uncapped
run of the previous session:

.. code-block:: text

   pass     0      1     2     3    4    5    6    7   8   9  10  11  12  13
   markers  21003  8081  7673  1234 315  210  146  106 89  77  73  72  72  16

The 16 markers are Metal2 and Metal3 spacing beside the window's non-default clock nets, two
Metal4 shorts of a window clock net to VSS, and two Metal2 shorts (``clk`` to ``net7754``,
``delaynet_47_core_clk`` to ``net8102``).

The ECO stage
-------------

Two forms of the ECO stage were run on the routed database and stopped:

- Only the 11 nets named by the markers lost their wires. The router then checked the whole
  database again: 1,865 markers after its first pass, 62 after the eighth, about an hour in,
  at which point the run was stopped in favour of the second form.
- Timing, slew, capacitance and antenna repair on the extracted wires (28 buffers, 141 hold
  buffers, 104 diodes, 100 resized cells), then 1,261 touched nets rerouted. The flow then read
  +0.165 ns of setup and +0.080 ns of hold, but detailed routing stopped at the end of its first
  pass with DRT-1010 (a non-orthogonal wire) on the tie nets of the banks' tie-off pins, near
  y = 549 um, and on one output port's tie net. Keeping the tie nets out of the repair stops
  antenna repair instead (ODB-0373), since two tie nets need diodes. Two more trials stopped at
  the same first pass with DRT-1010 on the same nets: one that left every net on a bank pin or
  a port with its old wires, and one without antenna repair. The marker-only form did not stop
  this way, so the timing repair itself brings the diagonal segments, at the pins of the upper
  banks (mirrored, pins on their lower edge at y = 549.54 um). Their cause is not found.

The stage therefore keeps the routed database with its markers unless ROUTE_ECO=1 is given,
and that is the final database of this pass.

Sign-off
--------

``signoff run`` ran every check in the three modes (func, shift, bist) at the three corners.
The recorded run at 0fa39a3 gave SIGNOFF FAIL: 23 checks passed, and routing, antenna, drc,
lvs, slack and electrical failed. Each miss is now a row of signoff/pending, and the same run
at 8ff6a41 on the same database gives SIGNOFF OPEN: 24 checks passed (record among them), with
routing, antenna, drc, lvs, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, final database
     - sign-off
   * - setup, func, slow corner
     - -0.774 ns
     - -1.342 ns (43 of 7,700 endpoints)
   * - setup, bist, slow corner
     -
     - -1.195 ns
   * - hold, func and shift, fast corner
     - -0.019 ns
     - -0.043 ns (6 endpoints)
   * - slew over the limit, slow corner
     -
     - 29 pins, A_BIST_EN at 3.53 ns
   * - capacitance over the limit, slow corner
     -
     - 8 pins, A_DOUT up to 88.7 fF
   * - antenna
     -
     - 24 nets, ratio up to 285
   * - router markers, DRC, LVS shorts
     - 16
     - 8, 2 (M2.b, M3.b), 3
   * - cell area, placed cells
     - 348,358 um2
     - 348,358 um2, 14,910
   * - power at peak, static IR drop
     -
     - 21.81 mW, 0.096% (ideal supplies at the TopMetal1 pins)
   * - clock latency and skew, slow corner
     -
     - 1.873 ns, 0.369 ns
   * - line and branch coverage
     -
     - 100%, 100%

The setup misses are the window's clock-gate enables. Detailed routing took their nets well past
their global routes (``_08629_/Y``, an ``o21ai_1``, drives 0.177 pF with a 2.63 ns slew to
``u_window.g_entry[28].u_gate``). Sign-off reads about 12% more slew on the same wires. The
four banks' ``A_BIST_EN`` are driven by ``bist_en_q_reg`` alone, across the whole die. The
flow's SDC holds that pin constant in func mode, so no repair saw the net. The ECO stage now
lifts the constant for its repair.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on final.v (``make check-scan-lpm_level``)
     - PASS: 8 chains of 441 flops, 601 shift cycles, no chain differing
   * - four-state reset on final.v (``make check-reset-lpm_level``)
     - PASS: 9 control outputs, none unknown
   * - electromigration (``make check-em-lpm_level``)
     - PASS: 192,842 segments and vias at 1.25 times peak, worst Metal1 at 33.2% of the bar
   * - utilization (``make check-util-lpm_level``)
     - FAIL: 55.99% against 56%
   * - clock trunk width and spacing (``make check-clock-width-lpm_level``)
     - FAIL: 22 misses, all at the router's markers

Flat timing, the cross-level skew, the TopMetal2 spacing and the tap check need the top's final
database and did not run.

Outline at 56%
--------------

The final cell area is 348,358 um2. At 56% the core less the banks must be 622,068 um2. With the
die's width held at 1,650.24 um by the two bank columns and their gap, and 600,410 um2 of banks,
the height is (622,068 + 600,410) / 1,650.24 = 740.79 um, which rounds up to 196 rows of
3.78 um. The partition's outline is therefore 1,650.24 x 740.88 um, as it stands (55.99%).
One row fewer (195 rows) would give 56.55%.

The top then keeps its die of 3,420.00 x 1,859.76 um: three channels of 39.84 um and two
partitions across, and two channels of 37.8 um, two partitions and the 302.4 um band upward.
These channels are the widths of 83 sites and 10 rows that fit within 40 um. With channels of
exactly 40 um the die would be 3,420.48 x 1,864.16 um.
