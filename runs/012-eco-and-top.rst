ECO on the routed partition, and the top to GDS and sign-off
===========================================================

This run takes the partition's routed database of run 011 through the ECO stage, now working,
and the top from its global route of runs/010 through detailed routing, GDS, views and sign-off.
The RTL is that of 95568d1, unchanged since runs/010.

The cause of DRT-1010
---------------------

Run 011 left the ECO stage off because its detailed route stopped with DRT-1010 (a
non-orthogonal wire) on nets at the upper banks' pins. The routed wires are orthogonal. The
stage extracted them (OpenRCX) in the same session before the repair, and the extraction
rewrites the encoding of every wire that it reads. This OpenROAD's router reads a turn whose next
point carries a wire extension as one segment from the start of the first leg to the end of the
second, which is diagonal. The marker-only trial of run 011 had not extracted first, and it did
not stop.

The stage now extracts the routed database in a session of its own (flow/extract_routed.tcl)
and reads the SPEF back. With that alone the same repair routed without DRT-1010. Following the
kit notes of the sign-off command (its ``closing`` topic), the incremental global route now
opens before the first repair, cells that the repair did not change are locked while the
legaliser runs, fill goes back after the detailed route, and the detailed route is capped at 14
passes as in the route stage.

The ECO on the partition
------------------------

Repair on the extracted wires: 28 buffers and 2 resized cells for slew, capacitance and fanout
(the registered BIST enable's case analysis lifted), 100 cells sized up and 18 pin swaps for
setup, 141 hold buffers, and 53 antenna diodes; 553 nets touched, with 14,821 unchanged cells
locked.

First form (4 threads): 553 touched nets and the route stage's marker nets lost their wires.
Markers per pass:

.. code-block:: text

   pass     0     1     2     3    4    5    6   7   8   9   10  11  12  13
   markers  5718  2925  2783  545  225  143  72  53  36  29  19  19  4   3

The flow then read setup -0.129 ns and hold -0.185 ns. ``signoff run`` on it gave SIGNOFF FAIL:
setup -0.515 ns (18 endpoints), hold -0.131 ns (one endpoint, ``din[58]`` into bank 3), 6 pins
over the slew limit (``A_BIST_EN`` at 1.375 ns), one over the capacitance limit (68.4 fF), one
antenna net (ratio 208) — but 235 clock nets open, all with the clock's non-default rule, so
that routing, parasitics and LVS failed, with 365 minimum-area errors on the same nets. The
router had reported 3 markers. It had rewritten those nets, which the ECO had not handed to it,
and left them in pieces.

Second form: every net with a non-default rule (542) is routed again from its guide as well.
It converged more slowly, and had not ended when this record was written:

.. code-block:: text

   pass     0     1     2     3    4    5    6    7    8    9    10   11
   markers  9862  2791  2568  787  495  299  240  172  157  151  145  134

Whether it leaves the clock nets whole is therefore not known. The partition of this pass is
run 011's final database (the routed database kept, ``ROUTE_ECO=0``), and its views and GDS
were written again from it. ``signoff run signoff/lpm_level.toml --record`` on it gave SIGNOFF
OPEN with 23 checks passed and the same figures as run 011: setup -1.342 ns, hold -0.043 ns,
power 21.81 mW. The partition's own checks of run 011 stand for the same database.

The top
-------

The top's route stage, on the global route of runs/010 with the second repair round, stopped
after its tenth pass (passes 0 to 9) at 11 threads, in 3 h 33 min:

.. code-block:: text

   pass     0      1      2      3     4     5     6     7     8     9
   markers  37879  22375  21654  7562  4920  3879  2852  2502  2267  1797

The passes ran no faster than at 6 threads in run 011 after the first three: each later pass
spent most of its time on a few tiles in the crowded band centre. The final stage kept the
routed database (``ROUTE_ECO=0``): the flow read setup -0.657 ns (TNS -52.34 ns) and hold
+0.082 ns. The GDS merges the partition's GDS and the kit's SRAM layouts (67.7 MB), and the views
were written one corner a session on the partition's views.

.. image:: lpm_top-final.png

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lpm_top.toml --record -j 12`` started at 49be680 on the final database,
GDS and views, with the partition's run of this pass under build/signoff. When this record was
written every check but drc had reported, and drc had run for over 50 minutes on its first four
decks. The verdict is FAIL on what had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, bench, grid, parasitics, corners, coverage, crossings,
       macros, clocks, constrained, exceptions, gatesim, power, mutants
     - PASS (gate-level simulation of every test, BIST among them, on the top's final netlist
       with the partitions as RTL)
   * - structure
     - FAIL: five inputs unread (``apb_paddr[1:0]``, ``host_data[59:57]``)
   * - sdc
     - FAIL: the SDC gives the scan ports budgets in func and bist that no port entry of the
       configuration names
   * - equiv, rtl
     - FAIL: the partitions' 32 scan inputs, tied to zero in the RTL, are driven by the lockup
       latches in the layout; 114 registers' next states undecided through them
   * - slack
     - FAIL: setup -1.283 ns in func (436 of 6,907 endpoints, ``u_nexthop.bist_en_delay[0]_reg``
       to ``u_root.r1_wdata[0]_reg``) and -1.003 ns in bist; ``scan_out[5]`` -0.384 ns; hold met
   * - electrical
     - FAIL: 70 pins over the slew limit at the slow corner (branch buffers' inputs up to
       9.99 ns), 22 over the capacitance limit (524.5 fF on ``chain_version[1]_reg/Q``), and
       ``clkbuf_0_pclk`` with a fanout of 16 against 8
   * - antenna
     - FAIL: 70 nets, ratio up to 290.6
   * - routing
     - FAIL: 497 shorts (1,165 short shapes, 40 of them with VDD or VSS), and spacing on Metal2
       to Metal5
   * - lvs
     - FAIL: 93 shorts; the partitions cannot be taken as clean while the partition is not
       signed off
   * - ir
     - FAIL: 3.94% on VDD (47.2 mV) and 5.06% on VSS (60.8 mV at the clock root in the band's
       centre), against 1%

The first three are settings of the configuration, not of the design. Each was corrected at
7950bf3: the five inputs are ignored by definition (Sancerre-LPM interface, Top-level ports and
Host stream), the scan ports get the budgets that the SDC gives them, and the comparison holds
the partitions' scan inputs at the RTL's zero; the partitions do not read them while ``scan_en`` is low.
``signoff run --only structure,sdc,equiv,rtl --out build/signoff-probe/top-cfg`` then passed all
four (SIGNOFF PARTIAL, no sign-off). The other misses are rows of signoff/pending.

The project's own checks on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on both final netlists (``make check-scan-lpm_top``)
     - PASS: 9 chains, 95 to 2,124 flops long, 17,083 of 17,083 flops, 32 lockup latches,
       2,284 shift cycles, no chain differing
   * - four-state reset (``make check-reset-lpm_top``)
     - PASS: 7 control outputs, 384 samples, none unknown
   * - flat timing (``make check-flat-timing``)
     - FAIL in 4 of 6 runs: func slow setup -1.314 ns (TNS -331.3 ns), bist slow setup
       -1.167 ns, hold -0.043 ns at the fast corner in func and shift; shift slow and bist fast
       pass. The worst setup path is the partition's own (``u_level5``, the window's clock-gate
       enable, as at the partition's sign-off), and so is the hold miss
   * - cross-level clock arrival (``make check-clock-skew``)
     - PASS: the partitions' registers are clocked at most 0.123 ns (slow) and 0.121 ns (fast)
       after the top's, against 0.300 ns; insertion 1.458 to 2.869 ns at the slow corner
   * - electromigration (``make check-em-lpm_top``)
     - FAIL: worst Metal1 at 888.7% of the bar, at a VSS rail beside the north-centre VSS tap
       (5.33 mA/um against 0.6), the via stack above it at 0.347 mA a cut against 0.24, and 21
       grid resistors that lie on no supply wire or via
   * - clock trunk width and spacing (``make check-clock-width-lpm_top``)
     - FAIL: 147 trunk nets, 21 misses, at the router's markers in the band centre
   * - TopMetal2 spacing (``make check-tm2-spacing``)
     - PASS: 66 TopMetal2 polygons, none wider than 5 um, so no pair falls under the rule
   * - taps (``make check-taps``)
     - PASS: 20 supply pins, 0 misses
