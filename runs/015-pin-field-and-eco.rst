Control-pin field, the ECO stage on routed wires, and a third pass of both levels
==================================================================================

Run 014 left the top with 1,062 router markers, all at the partitions' control-pin fields, and
the partition 0.279 ns short of setup with 4 slew pins and 20 antenna nets that repair on global
routes could not see. This run redesigns the pin field at both levels, puts an ECO stage that
repairs on the extracted routed wires on by default, and takes the partition through make from
synthesis again. The top was run twice through make on the partition's abstract from placement
(``make route-lpm_top BLOCK_VIEWS_lpm_top=<abstract>``), as trials of the field: its routed views
did not exist yet.

Control-pin field
-----------------

The first field put 140 pins on every track of Metal2 and Metal4 in a 50 um window, 2.8 pins per
um. The top reached them through its branch buffers and antenna diodes, which the flow placed
two rows from each pin, and its router could not clear the shorts there. The column gap is now
100 um, the field 90 um, and the pins stand on every second track (0.96 um), so that every pin
has a free track beside it (arithmetic in "Sancerre-LPM specification", Floorplan). The clock pin
stands at the field's centre with 2 um clear. The partition is 1679.04 um wide (from 1650.24),
1,243,966 um2 against the outline goal of 1,267,000 um2, and the top 3477.6 um wide,
6,467,600 um2 against 6,545,000 um2. The partition's strap offset moved from 13.6 to 28 um so that
the top's mirrored rows keep their pairs of supply pins 2.36 um apart: with the first offset the
top's grid left the west margin's VDD rail unconnected (PDN-0179).

At the top, no cell stands within five rows of a field, over its width and 10 um beyond. The
first trial placed the field's branch buffers and diodes one row beyond that strip, where the
clock tree also put a trunk buffer (``clkbuf_1_1_3`` at 2586, 801 um, beside ``u_level4``'s field).
All 63 of that trial's markers lay there, 23 of them on the trunk's net. The seven rows beyond
the strip are now kept free through placement and the tree, and the global-route stage opens
them for the branch buffers and diodes alone. The second trial's tree put that buffer at 824 um,
outside the rows, and its route ended with 2 markers after 10 passes in 1 h 14 min at 4 threads
(2 h 3 min for the first trial): two Metal2 shorts between a clock net and a signal net at
(1577, 882) um in the band's centre, none at a field.

.. image:: lpm_top-route-trial.png

.. code-block:: text

   field on Metal2: 89 pins over 89.3 um, 1.00 pins per um
   field on Metal4: 51 pins over 51.8 um, 0.98 pins per um
   ok    140 control-pin field pins at least two tracks apart on each layer
   ok    clock pins clk with 2 um clear on their edges

.. list-table:: top, detailed route (10 passes)
   :header-rows: 1

   * - pass
     - run 014 (routed partition views)
     - trial 1, commit 3bf2c68
     - trial 2, commit b1381f3
   * - 1
     - 32,301
     - 31,968
     - 28,730
   * - 2
     - 14,926
     - 13,431
     - 12,317
   * - 4
     - 3,168
     - 1,775
     - 757
   * - 6
     - 1,691
     - 224
     - 18
   * - 10
     - 1,062
     - 63
     - 2

ECO stage
---------

OpenROAD's detailed router reads a routed wire with a non-default rule at default width and
writes every regular net back from that reading: a detailed route on run 014's routed database,
with nothing changed, found 1,550 markers in its first pass, and 283 of 300 on the former clock
nets with the rule taken off. This is what left 235 clock nets open in run 012. The ECO stage now
holds every routed clock-rule net that no repair touches as special wiring while the router runs
(shapes and patches copied, the wire detached, guides and pins set aside) and puts it back after.
With nothing changed that gives 0 markers in the first pass.

The stage extracts the routed wires in a session of its own and reads them with sign-off's
corner capacitance, repairs slew and capacitance (20% margins), setup (0.1 ns, sizing first) and
hold (0.05 ns), legalizes only new and resized cells, adds antenna diodes on the routed wires,
destroys the wires of the touched nets only, and routes them. Up to two more rounds route the
nets of any marker or antenna net that is left.

On run 014's partition, at 4 threads, the stage took 28 min, added 17 buffers, 3 hold buffers and
33 diodes, resized 7 cells, rewired 202 nets, and ended its three detailed routes with 1,217 → 3,
139 → 0 and 59 → 0 markers. ``signoff run --only routing,antenna,lvs,slack,electrical,parasitics``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 014, route stage's database
     - after the ECO stage
   * - setup, slow corner
     - -0.279 ns
     - +0.072 ns
   * - hold, fast corner
     - +0.011 ns
     - +0.027 ns
   * - slew, capacitance, fanout
     - 4 slew pins
     - none
   * - antenna nets
     - 20, ratio up to 743.7
     - none
   * - routing, LVS
     - clean
     - clean

``signoff run --only drc`` on the same GDS, with the kit's extra rules left out as the
configuration now says: no marker, 393 s (the only failing item was the pending row of run 013's
partition drc, which no longer matched anything). A full ``signoff run --record`` on that database,
with the configuration, benches and SRAM bench model of commit b1381f3 and the partition's
pending rows removed, then gave the project's first **SIGNOFF PASS** at ``lpm_level``: 29 checks
passed, none open (runs/015-lpm_level-signoff.txt, runs/signoff.csv). The database is run 014's,
with the first control-pin field, not the present floorplan's.

The project's own checks on it: utilization 60.05% (``check/utilization.tcl``), electromigration
PASS at 30.7% of the bar on Metal1 (``check/em.py`` on that run's current files), and the
clock-trunk check FAIL with 19 misses. These are wires that the ECO stage routed 0.25 to 0.31 um
from clock trunks held as special wiring (for example ``clknet_3_6_0_clk_regs`` on Metal3, 0.308 um
from ``g_bank[1].u_bank.read_data[16]``), against the trunks' 0.42 um: the router keeps only the
technology's spacing from held wiring.

Weak cells on long nets
-----------------------

The partition's failing path ran through an ``inv_1`` (``_06498_``) beside its register at
x = 158 um, with its three loads at 731 to 876 um. Global route estimated its net at 770 um
(706 on Metal5) and 157 fF; the extraction gave 746 um and 216 fF at sign-off's slow corner.
The length is right, but the fitted Metal5 capacitance (0.181 fF/um) is 27% under the extracted
0.247 fF/um of a run beside the read buses. Repair at global route stopped short of its 0.3 ns
margin on this endpoint (RSZ-0062) and never sized the cell, whose limits (0.3 pF, 2.507 ns) were
far off. A cap of 400 um of wire per driver in repair_design was tried on this run's partition at
global route: +0.019 ns after repair against +0.121 ns without it, with 4.4% more cell area
(390,481 against 374,140 um2). It was not adopted; the ECO stage repairs such nets on their
extracted wires.

Partition, this run
-------------------

The partition ran through make from synthesis at 8 threads (commit 3bf2c68). Global route had
no overflow, with Metal2 at 51% and Metal3 at 64% of capacity, and read +0.121 ns and hold
+0.143 ns after repair (estimates). Its detailed route took 4 h 45 min for its 14 passes, against
1 h 34 min in run 014, and ended with 80 markers (57 spacing, 23 shorts), all on Metal2 to
Metal4 between x = 700 and 850 um and y = 300 and 400 um: the band's centre, where the bank mux
and decoder sit, beside the mouth of the column gap that brings the field's wires into the band.

.. code-block:: text

   pass    1      2     3    4    5    6    7    8    9   10   11   12   13   14
   015  17873   7142  6323  900  372  195  165  151  142  136  116  112  112   80
   014  17359   6674  5822  741  282  159  106   93   37   28   28    1    1    1

The field's pins lie on Metal2 (89) and Metal4 (51), where run 014 had 105 and 35, so Metal2
does not carry more of them than before. Why this route converged more slowly was not found in
this run. The ECO stage, now on by default, starts from these markers.

``make views-lpm_level`` then ran the ECO stage on this database at 8 threads. When this record
was written its first detailed route stood at 20 markers after six passes; its result, GDS,
views and sign-off are not part of this record.

Not run or unchecked
--------------------

* The top on the partition's routed views, and any sign-off of the top: both trials ran on the
  abstract from the partition's placement, whose Liberty is not a sign-off view.
* The ECO stage at the top: started on the second trial's routed database after this record was
  written.
* drc and sign-off of this run's partition (its ECO stage was still running), flat timing, the
  cross-level clock arrival, and the scan, reset and BIST netlist simulations on this run.
* ``make signoff`` from a clean checkout.
