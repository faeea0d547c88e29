Run 023 repeated from a clean clone without a fast-forward (run 024)
=====================================================================

Run 023's clone was fast-forwarded during its partition route, and its runs/signoff.csv stayed in
that clone. Run 024 repeats it on one commit from start to end, so that runs/signoff.csv comes from
a run with no such step, and shows whether the flow repeats at a fixed thread count.

What ran
--------

A clean clone of db446e9 (1aa04c9 plus documents; no file that a stage or a check reads differs)
in a new folder beside the locked limits, build/ linked to an empty folder under /var/cache,
``make signoff THREADS=12 LEVEL_SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record``, from 2026-12-28 15:03:20
UTC to 18:00:19 UTC (2 h 57 min). In its first 35 minutes, during the partition's route, two sta
sessions of one thread each (about 15 minutes), a few short benches and a CI run at 3 threads
(11 minutes) ran beside it; after that it ran alone. build/stage_times.csv is runs/024-stage-times.csv. The sign-off output is in
runs/024-lpm_level-signoff.txt and runs/024-lpm_top-signoff.txt.

The mode-change rule's bench (``make check-sram-guard``) came after db446e9, so this run's
``make signoff`` did not run it either.

Results
-------

* SIGNOFF PASS lpm_level: 29 passed; SIGNOFF PASS lpm_top: 30 passed; lock passed at both, record
  N/A (``--record``). runs/signoff.csv is this run's.
* Each level's synthesis netlist, final DEF and final netlist is byte-identical to run 023's. Each
  GDS has the same size and differs in date fields alone: 1,236 bytes of the partition's and
  3,090 of the top's, and KLayout's layout comparison finds the two layouts identical. The router
  printed the same marker counts.
* Every figure in sign-off's report.json equals run 023's at both levels except the bench's
  simulation time (0.202 against 0.227 s, 5.05 against 4.94 s): setup +0.118 and +0.303 ns,
  hold +0.054 and +0.077 ns, timed endpoints 25,374 and 27,191.
* ``make signoff`` exited with status 2 on the strict antenna deck at the top alone: 50 markers,
  the same counts by rule as run 023. Every other own check passed with run 023's figures (flat
  timing +0.118/+0.054 ns, skew +0.159/+0.122 ns, utilization 58.44%, EM 32.2% and 34.2%; BIST
  netlist 3 of 3 in 749 s).

Run 023's record (runs/023-bist-mode.rst) holds the figures, the select registers' paths and the
strict deck's cells, which this run does not change. Not run on this build: ``signoff run
--release``, the kit's extra DRC rules, ``make phys-checks-self-test``, ``make handoff``.
