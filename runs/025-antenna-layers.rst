Antenna figures by the layer of each join: one make signoff (run 025)
======================================================================

Run 025 is the ``make signoff`` of aaf44b8, the first attempt at the strict antenna deck's misses
at the top. On runs 023 and 024 the deck marked five cells (50 markers). On each of those nets the
partition's LEF gave a diffusion (an input's port diode, or an output's driver) on the pin's own
layer, while the partition's wiring joins it only through a higher metal. Sign-off's
check_antennas and the top's antenna repair read the LEF, and so took the top's wire as protected
from the pin's layer up.

What changed (aaf44b8)
----------------------

* ``flow/lef_antenna.py`` follows the partition's wiring layer by layer. For each routing layer from
  the pin's own up, it finds the cell pins that the net's shapes on that layer and below join to
  the pin. The LEF then states:

  * a diffusion only where the wiring joins it on the pin's layer or below;
  * the gate area joined on the lowest layer that joins a gate, on that layer;
  * per layer, only the metal and cuts that the wiring on that layer and below joins to the pin.

* The ECO stages' antenna margin (``antenna_margin_diodes`` in flow/eco_route.tcl) adds, for a
  gate on a net with a partition pin, the partition's joined metal on each unprotected layer and
  below. At the top it judges the new diodes again for up to three rounds. The partition keeps its
  single round and the kit's macros their own metal, as before, so the partition's layout was not
  expected to change.

Checks made before the run
--------------------------

All of these were read on run 024's databases.

* The partition's LEF: 162 of 290 signal pins reach some diffusion only above the pin's layer.
  Among them are ``bist_addr[2]`` (pin on Metal2, hold cell gate joined on Metal3, port diode on
  Metal5) and ``fence_subtree[2]`` (output buffer joined on Metal3).
* The top's LEF: 30 of its 270 signal pins are of that kind (26 in run 025's layout). The
  question of whether any top pin was of that kind had been left open.
* check_antennas on run 024's top DEF:

  * with the new partition LEF: 48 nets;
  * with the old: none;
  * the new list includes four of the deck's five cells (``place11739/A``, ``place11724/A``,
    ``u_level4/bist_addr[2]``, ``u_level2/bist_addr[0]``).

* The new margin reads the fifth cell, the D input of ``u_fence.req_subtree[26]_reg`` on the net
  from ``u_level5``'s ``fence_subtree[2]``, at 230.4. The deck read 231.3.

What ran
--------

* A clean clone of aaf44b8 in a new folder beside the locked limits, build/ linked to an empty
  folder under /var/cache.
* ``make signoff THREADS=12 LEVEL_SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record``, from 2026-12-28 19:04:38
  UTC to 22:16 UTC (3 h 12 min).
* Beside it:

  * a top-only trial of the same commit at 3 threads, on a copy of run 024's build, stopped during
    its ECO stage when the clone had caught up;
  * a copy of the strict deck at 3 threads on this run's top GDS;
  * from 21:52, run 026 at 8 threads (its top stages, after this run's ECO stage had ended).

* build/stage_times.csv is runs/025-stage-times.csv. The sign-off output is in
  runs/025-lpm_level-signoff.txt and runs/025-lpm_top-signoff.txt. The strict deck's counts are in
  runs/025-lpm_level-antenna-strict.txt and runs/025-lpm_top-antenna-strict.txt, and the top's
  supply report is runs/025-power-lpm_top.rst.
* ``--record`` was given, so the record check is N/A at both levels. The runs/signoff.csv that it
  wrote stayed in the clone, and the committed one is still run 024's.

Results
-------

* **Partition.** The final DEF and netlist are byte-identical to run 024's, and every sign-off
  figure is equal. SIGNOFF PASS lpm_level, 29 passed: setup +0.118 ns, hold +0.054 ns. The strict
  deck found 0 markers.
* **Top, sign-off.** SIGNOFF PASS lpm_top, 30 passed, lock passed.

  * Setup +0.212 ns (run 024: +0.303), hold +0.078 ns (+0.077).
  * Timed endpoints 27,230 (27,191); exceptions 30; excepted endpoints 4,484 (4,406).
  * Placed cells 24,886 (24,552), cell area 400,414 um2 (398,596), power 130.39 mW (130.37).
  * Wire length 2,746,388 um.

* **Top, flow.** The flow's final report read setup +0.212 ns and hold +0.081 ns. The top now
  holds 635 antenna diodes (run 024: 301):

  * global route's repair found 120 nets and placed 59 diodes and 147 jumpers, 42 of the diodes
    on partition-input nets (none in run 024);
  * the ECO stage's margin ran three rounds: 141, 74 and 41 gate pins at or over 190, on 96, 53
    and 29 nets;
  * the stage took 37 min (run 024: 15 min).

* **Own checks.** All passed but one:

  * flat timing 6 of 6 (+0.118/+0.054 ns);
  * skew +0.169/+0.129 ns against 0.300;
  * utilization 58.44%;
  * EM 32.2% and 34.2% of the bar;
  * clock width, TopMetal2 spacing, taps, corner units, partition feed and both supply reports;
  * sim-checks, the BIST netlist check included.

* **Strict antenna deck at the top: FAIL, 8 markers in 31 rules** (Ant.b on Metal4, Metal5,
  TopMetal1 and TopMetal2, 2 each). Release 1.1 stated 20 markers and runs 023 and 024 had 50.
  The eight markers are the two gate shapes of one cell. The four cells of runs 023/024 that
  check_antennas now sees, and the fence flop, have no marker.

The one marked cell
-------------------

* **Where:** ``place11668`` (sg13g2_buf_1) at x 880.4, y 946 to 948 um. Its input A is on
  ``u_walker.wr_data[43]``, which also reaches ``u_level5``'s ``wr_data[43]``.
* **What the deck reads:** a cumulative metal ratio of 200.66 through Metal4 against 200 (Metal1
  0.72, Metal2 0.83, Metal3 9.89, Metal4 189.22).
* **What check_antennas reads:** on Metal4, a cumulative 97.0 with a partial 86.3.
* **Why they differ:** the partition's LEF states ``ANTENNAGATEAREA 0.2132 LAYER Metal5`` on
  ``wr_data[43]``, a pin on Metal4, since its wiring first joins a gate on Metal5 (the port diode
  also joins on Metal5). check_antennas takes that gate as joined from the pin's layer up, divides
  the top's Metal4 by it as well, and so reads about half the ratio. On Metal2 and Metal3 the top's
  wire does not yet reach the pin, and there both read the same.
* **Fix:** the deck's figure shows that a LEF gate area above the pin's layer makes the top's own
  gates look safer than they are. Run 026 (fadf92b) tried a different gate figure and margin and
  did worse (runs/026-gate-trial.rst); main keeps this run's flow.

Other observations
------------------

* The ECO margin judged 32 gate pins on run 025's final top at or over 190, place11668/A not among
  them. This was read after the run with the stage's own code (aaf44b8). The deck marks only
  place11668/A, so the others rest on conservative figures.
* The margin judged the four SRAMs' ``A_BIST_EN`` in run 024's and run 025's partition at 270,
  after the ECO stage's diodes. check_antennas reads no diode joined below their unprotected
  layers, and the strict deck passes them.

Not run on this build: ``signoff run --release``, the kit's extra DRC rules, ``make
phys-checks-self-test``, ``make handoff``.
