A gate figure of 0 behind the partition's own diode: a top-only trial (run 026)
===============================================================================

Run 025 left one cell over the strict deck's limit. The cause was a partition gate area that the
LEF states on the layer where the partition's wiring first joins it. check_antennas takes that
gate from the pin's layer up, which lowers the ratio that it reads for the top's own gates below
that layer. Run 026 tried fadf92b, the second attempt, on the top alone.

What changed (fadf92b)
----------------------

* The LEF states the gate area joined on the pin's layer. Where a gate joins only higher up:

  * if a diffusion joins on that layer or below, it states 0 (101 of the partition's 186 inputs);
  * otherwise it states the first joined gate on its layer (14 inputs).

* On nets with a partition pin, the ECO margin sums check_antennas' partial ratios over the
  unprotected metal layers. Each ratio is taken over the judged pin's own gate where a partition
  gate on the net joins only higher up, and the partitions' joined metal on that layer is added.
* Read on run 025's final top with the new LEF, the margin gave ``place11668/A`` 199.9 against
  the deck's 200.66.

What ran
--------

* A clone of fadf92b with build/ linked to a copy of run 025's build folder. The partition's ECO
  stamp was rewritten to the new scripts' hashes, so that the partition's stages were kept. Its
  layout had not changed in run 025, and fadf92b changes the partition's ECO stage only where a
  net has a partition pin, which no partition net has.
* ``make build/lpm_top/final.gds THREADS=8`` from 2026-12-28 21:52 UTC. It rewrote the
  partition's views (new LEF) and ran the top from scan insertion to GDS.
* The strict deck (make antenna-strict-lpm_top's copy of the kit's deck) then ran at 12 threads
  on its GDS. Sign-off was not run.

Results
-------

* **Global route's repair:** 85 nets, 21 diodes (1 on partition-input nets) and 125 jumpers.
* **ECO margin:** three rounds, at 109, 72 and 45 gate pins on 80, 57 and 37 nets.
* **Flow's final report:** setup +0.278 ns, hold +0.084 ns; 544 antenna diodes at the top.
* **check_antennas at the end of the ECO stage:** one net over the limit (``net11749``,
  ``branch_buffer13560/A``, 204.17 against 200). The clock-spacing step routed nets again after
  the margin's last round.
* **Strict deck: 20 markers on two cells.**

  * The fence flop ``u_fence.req_subtree[26]_reg`` on the net from ``u_level5``'s
    ``fence_subtree[2]``, at 231.3 as in runs 023 and 024. Run 025 had cleared it.
  * A gate at x 846.7, y 1056 um, at 204.9.

Conclusion
----------

This is worse than run 025 (8 markers, none in check_antennas), so 39e32b9 takes fadf92b and its
self-test case out, and main's flow is run 025's again. fadf92b leaves an output pin's diffusion and
metal figures as aaf44b8 writes them, yet the fence flop is over the limit again. Why its net came
back was not traced.
