# Sancerre-LPM

Sancerre-LPM is the IPv4 longest-prefix-match engine of a carrier access router, in IHP SG13G2 at 115 MHz. It accepts one lookup per cycle (32-bit destination, 16-bit tag) and returns the 32-bit next-hop entry 30 cycles later. The hardened top level `lpm_top` holds the root table, the next-hop table, the fence table, the image walker, the APB registers and the March C- memory BIST controller, and four placements of one hardened trie-level partition `lpm_level` (`u_level2` to `u_level5`), each with four 512x64 SEC-DED node banks. There are 18 SRAM macros in all.

![lpm_top from its GDS on run 025 (main with the antenna figures by layer, aaf44b8): the four partitions with their banks, the band with the root and next-hop tables, and the lookup's path from the west edge to the east; the supply grid above Metal5 and the fill are hidden (make picture-lpm_top)](runs/lpm_top-run025.png)

**Release 1.1 is commit 7851146.** One `make signoff` from a clean clone of it, beside the locked limits, into an empty build folder (run 022, 10 threads, 4 h 42 min, alone on the machine) built both levels from synthesis to GDS, ECO stages included, and `signoff run` gave SIGNOFF PASS at `lpm_level` and at `lpm_top` in every mode and corner, with the lock and record checks passing, and again with `--release` on the same build; every one of the project's own checks passed on the same build except one: the strict copy of the kit's antenna deck marks two nets on the top's GDS with the partitions inside (ratios near 508 and 593 against 200, each from a top buffer into a partition input whose diode the partition joins only through Metal4), so `make signoff` exited 1, and the row stays in signoff/pending with its figures and cause. "Sancerre-LPM releases" (doc/), Release 1.1, gives what changed since release 1.0 and why, the verdicts, the own checks, the pending list, the known weaknesses and what was not run; "Sancerre-LPM status" keeps the open items between releases.

**Main is release 1.1 with the BIST mode change** ("Sancerre-LPM design review", BIST mode change): the top SRAM wrappers' guard assertions take a core reset during BIST as the specification allows, and every mode at both levels holds the macros' `A_BIST_EN` pins by case analysis, so that the BIST select registers' own paths are timed. One `make signoff` from a clean clone, beside the locked limits, into an empty build folder (run 023, 12 threads, 3 h 15 min; runs/023-bist-mode.rst) gave SIGNOFF PASS at `lpm_level` and at `lpm_top` in every mode and corner with the lock check passing (run with `--record`, so the record check was not applicable), the top bench's new run `bist_reset` passing with its other eight; every one of the project's own checks passed on the same build except the strict antenna deck at the top, now 50 markers on five cells (Open). Run 024 repeated it from a clean clone of db446e9 (runs/024-repeat.rst): byte-identical netlists and DEFs, the same sign-off figures and checks, and runs/signoff.csv is its record. The mode-change rule's own bench (`make check-sram-guard`, b481c4c) came after both runs' commits, so neither `make signoff` ran it; it passes in CI. `signoff run --release`, the kit's extra DRC rules and `make handoff` were not run on main.

**Main's antenna figures follow the layer of each join** (aaf44b8): both LEFs state a pin's diffusion only where the level's wiring joins it on the pin's layer or below, the gate area joined on the first layer that joins a gate, and per layer only the joined metal, and the ECO stages' antenna margin adds a partition's joined metal on every gate of its nets ("Sancerre-LPM integration notes", Antenna figures). One `make signoff` from a clean clone of aaf44b8 (run 025, 12 threads, 3 h 12 min; runs/025-antenna-layers.rst) gave SIGNOFF PASS at both levels with the lock check passing (`--record`; runs/signoff.csv stays run 024's), the partition byte-identical to run 024, and every own check passing except the strict antenna deck at the top: 8 markers on one cell, down from 50 on five (Open). A second gate rule (fadf92b, run 026, a top-only trial) did worse and was taken out (39e32b9); main's flow is aaf44b8's.

Release 1.1 changes the hand-off at its causes, with release 1.0's RTL: antenna figures on every signal pin of both LEFs, diodes at the partitions' inputs only where the top's antenna check asks for them (none in run 022, where release 1.0 placed 744), an antenna margin in both ECO stages, supply taps that a TopMetal2 wire of the chip can reach from the die edge, and the partition's sign-off fed where the top's vias land on its TopMetal1 straps. Release 1.0 is commit 755efb3 (run 018), with its section in the same document.

## Targets

Each measured figure names the run and the commit that made it. Run 025 is main's latest `make signoff` (runs/025-antenna-layers.rst); its partition is byte-identical to run 023's, whose figures the partition rows keep. Run 023 is main's `make signoff` after the BIST mode change (runs/023-bist-mode.rst): its flow stages ran on 8e43f15's inputs and its sign-off on 1aa04c9's bench. Run 022 is release 1.1's (runs/022-release.rst); release 1.1's own figures are in "Sancerre-LPM releases".

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, partition (slow corner, 5% derates, 0.25 ns uncertainty) | 8.695 ns | sign-off WNS +0.118 ns in every mode (SIGNOFF PASS) | run 023, 1aa04c9 |
| core clock, top | 8.695 ns | sign-off WNS +0.212 ns in every mode (SIGNOFF PASS) | run 025, aaf44b8 |
| hold at the fast corner | no violation | partition +0.054 ns, top +0.078 ns at sign-off | run 025, aaf44b8 |
| flat timing (both netlists and SPEF together) | met in every mode and corner | 6 of 6 mode and corner runs pass, setup +0.118 ns, hold +0.054 ns (`make check-flat-timing`) | run 025, aaf44b8 |
| partition latency, `in_` to `out_` | at most 6 cycles | 5 (`bench_latency_cycles`) | run 023, 1aa04c9 |
| throughput, no rebuild | 1000 lookups per kcycle | 1000 (`bench_lookups_per_kcycle`) | run 023, 1aa04c9 |
| throughput during a rebuild | at least 875 lookups per kcycle | 981 (`bench_rebuild_lookups_per_kcycle`) | run 023, 1aa04c9 |
| partition utilization | 56% on the routed database | 58.44%: 16,700 cells, 376,091 um2 over 643,558 um2 of core less the four banks (`make check-util-lpm_level`) | run 023, 1aa04c9 |
| outline | partition at most 1,267,000 um2, top at most 6,545,000 um2 | 1,243,967 um2 and 6,467,501 um2 (sign-off's `die_area_um2`) | run 023, 1aa04c9 |
| plain top-level channels | at most 40 um | 39.84 um by construction | runs/009, 1232763 |
| sizes | about 77,000 cells and 18 SRAMs as placed | partition 9,976 cells after synthesis and 16,700 placed; top's own logic 18,306 after synthesis and 24,886 placed (run 025); 91,686 placed in all (four partitions and the top), with 18 SRAMs. Placed counts include 1,699 antenna diodes (266 a partition, 635 at the top, counted in the final DEFs) and the tie cells, and leave out fill ("Sancerre-LPM specification", Window depth and cells) | run 025, aaf44b8 |
| cross-level clock arrival | partitions' registers within 300 ps of the top's | at most +0.169 ns (slow) and +0.129 ns (fast) (`make check-clock-skew`) | run 025, aaf44b8 |
| static IR drop | 0.6% partition, 1.0% top; the sum within 2% of 1.2 V at 1.25 times peak | partition VDD 0.071%, VSS 0.060%, fed at the top's 22 via landings per rail on its TopMetal1 straps; top VDD 0.550%, VSS 0.502% with the partitions' power; the sum at 1.25 times peak 0.776% (VDD) and 0.703% (VSS) (runs/023-power-lpm_level.rst, runs/025-power-lpm_top.rst) | run 025, aaf44b8 (partition as run 023) |
| supply electromigration | 60% of the LEF's DC limit at 1.25 times peak | worst Metal1 at 32.2% (partition) and 34.2% (top) of the bar; the partition's TopMetal1 straps at 2.7% (`check/em.py` on sign-off's current files) | run 025, aaf44b8 |
| supply taps | reachable by the chip's grid | one pin per rail with ten TopMetal2 ports, each on its die edge with a clear path to it in the final database and the LEF (`make check-taps`: 20 taps, 0 misses) | run 025, aaf44b8 |
| clock trunks | twice minimum width and spacing | 0 misses at both levels, closest neighbour 0.420 um (`check/clock_width.tcl`) | run 025, aaf44b8 |
| DRC, LVS, antennas | clean | drc, routing, LVS and antennas clean at sign-off at both levels (the top with the partition's GDS inside, its antenna check judging the top's wires into the partitions by the partition's LEF figures) (run 025, aaf44b8). A stricter copy of the kit's antenna deck, which counts a diode only from the layer that joins it: 0 markers on the partition's GDS, and not met at the top: 8 markers on one buffer's input, ratio 200.66 against 200, on a net into a partition pin whose gate the partition's LEF states on a higher layer (run 025, aaf44b8; runs 023/024: 5 cells, 50 markers; release 1.1, run 022: 2 nets, 20 markers). The kit's extra DRC rules (862), on release 1.1's GDS one level at a time: partition 0 markers, top 0 markers (run 022, 7851146); not run on main's GDS. | run 025, aaf44b8; run 022, 7851146 |
| BIST on all 18 macros in the final netlist | passes | the top's and the four partitions' final netlists together, zero delay, through the APB registers (`make check-bist-netlist`, 3 of 3 cases): all 18 fail bits clear, an injected stuck bit sets its macro's bit alone, `BIST_INVERT` sets all 18 | run 025, aaf44b8 |
| mutants | sign-off's bars | partition 28 of 30 killed (19 of 20 control), top 30 of 30 killed (19 of 20 control); the survivors are argued equivalent in "Sancerre-LPM status", Mutants argued equivalent | run 023, 1aa04c9 |

## Status

Closed: the specification, the interface manual, the design review table, the integration notes, the protocol models, the RTL of both levels (frozen at 95568d1, with two later changes and their reasons in "Sancerre-LPM status"), both testbenches with their reference model, the constraints of the three modes at both levels, the flow of both levels from synthesis to GDS and hand-off views, sign-off of both levels from one clean `make signoff`, release 1.1 with the hand-off changes ("Sancerre-LPM design review", Release 1.0 hand-off), and on main the BIST mode change (design review BM-1 and BM-2), signed off by run 023, and the antenna figures by layer, signed off by run 025.

Open: the strict antenna deck at the top (signoff/pending, row `lpm_top-antenna-strict`), 8 markers on one cell in run 025: a top buffer on a net into a partition pin whose gate the partition's LEF states on the higher layer where its wiring first joins it, which sign-off's check divides the top's lower metal by; the fix needs a new `make signoff`. "Sancerre-LPM status" gives this and the known weaknesses.

## Tools

The flow needs the installed tools and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the repository.

| tool | used for |
| --- | --- |
| `signoff` | the project's sign-off command: every check of function, logic, timing, layout and decks (`signoff help`); only its SIGNOFF PASS is signed off |
| Yosys with read_slang | synthesis |
| OpenROAD and OpenSTA | scan insertion, floorplan, power grid, placement, clock tree, routing, ECO, views; the flat timing and skew checks |
| Verilator | the testbenches, through `signoff`, the SRAM model comparison, the counter bench and the mode-change rule's bench |
| Icarus Verilog | the own netlist simulations: scan shift, four-state reset and BIST |
| Python 3 with KLayout's module | GDS streaming, layout pictures, the reference model, the test-case generator and the own checks |
| rumur | the protocol models (`make model`, Debian package `rumur`) |

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, test cases reproduced, the counter bench and its self-test, the mode-change rule's bench, the bench's SRAM model against the kit's models, the supply reports' self-test, `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make signoff` | every level to GDS and views, `signoff run` on each (the partition's beside the top's flow), then the project's own simulation and physical checks; every step runs, each verdict is printed, and the wall time of every step (synthesis, each OpenROAD stage, GDS, each corner's views, each sign-off run and each own check) goes to build/stage_times.csv |
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF at three corners, netlist and the SDC of each mode, with a manifest, into build/handoff ("Sancerre-LPM integration notes", Hand-off views) |
| `make <stage>-<level>` | one stage and those before it: `place`, `cts`, `grt`, `route`, `eco`, `gds`, `views` |
| `make sim-checks`, `make phys-checks` | the project's own checks on the final build (scan shift, four-state reset, SRAM model, counters, the mode-change rule on the RTL, BIST on the final netlists; flat timing, skew, utilization, electromigration, clock trunks, TopMetal2 spacing, taps on the final database and LEF, SPEF units, the partition's feed points against the top's database, supply reports, the strict antenna deck on both levels' GDS) |
| `make phys-checks-self-test` | each physical check on inputs that it must reject and on some that it must accept |
| `make extra-drc-<level>` | the kit's extra DRC rules on a level's final GDS, into build/extra-drc |
| `make antenna-strict-<level>` | the kit's antenna deck, in a copy that counts a diode only from the layer that joins it, on a level's final GDS; markers counted by rule, into build/extra-drc |
| `make picture-lpm_top` | the picture above, from the top's GDS with the partitions' and macros' own layout (flow/layout_picture.py) |
| `make model` | both Murphi models, about seven minutes, outside CI |

Build outputs go to build/, which is never committed. A stage runs again when the content of one of its inputs changes.

## Runs

runs/index.rst lists every run with its stage in words, runs/runs.csv holds one row per stage reached, and runs/NNN-*.rst records each run that decided something. Release 1.0's run, the partition of run 019 (runs/019-antenna-eco.rst), whose ECO stage carries the antenna margin, the trials and first clean run of the hand-off changes (runs/020-handoff-trials.rst, runs/021-release-candidate.rst), release 1.1's run (runs/022-release.rst), and main's run after the BIST mode change (runs/023-bist-mode.rst) with its repeat (runs/024-repeat.rst):

| run | commit | level | stage | WNS (ns) | hold WNS (ns) | markers | area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 018-release | 755efb3 | lpm_level | global route, after repair | +0.237 | +0.147 | overflow 0 | 376,102 |
| 018-release | 755efb3 | lpm_level | detailed route, 14 passes |  |  | 0 markers |  |
| 018-release | 755efb3 | lpm_level | ECO stage, final database extracted | +0.137 | +0.049 | 0 markers |  |
| 018-release | 755efb3 | lpm_level | make signoff from a clean checkout: SIGNOFF PASS | +0.187 | +0.049 | drc, routing, LVS clean | 376,546 |
| 018-release | 755efb3 | lpm_top | global route, after repair | +0.321 | +0.057 | overflow 0 | 401,322 |
| 018-release | 755efb3 | lpm_top | detailed route, 9 passes |  |  | 0 markers |  |
| 018-release | 755efb3 | lpm_top | ECO stage, final database extracted | +0.109 | +0.072 | 0 markers |  |
| 018-release | 755efb3 | lpm_top | make signoff from a clean checkout: SIGNOFF PASS | +0.109 | +0.081 | drc, routing, LVS clean | 402,078 |
| 018-release | 755efb3 | lpm_level | signoff run --release on the same build: SIGNOFF PASS | +0.187 | +0.049 | drc, routing, LVS clean | 376,546 |
| 018-release | 755efb3 | lpm_top | signoff run --release on the same build: SIGNOFF PASS | +0.109 | +0.081 | drc, routing, LVS clean | 402,078 |
| 018-release | 755efb3 | both | the kit's extra DRC rules, each level alone |  |  | 0 markers |  |
| 018-release | 755efb3 | lpm_top | strict antenna deck, partition inside |  |  | 92 marked gates on 8 nets |  |
| 019-antenna-eco | 4ada94b | lpm_level | make signoff on a copy of run 018's build, ECO stage with antenna margin: SIGNOFF PASS | +0.170 | +0.049 | drc, routing, LVS clean | 376,688 |
| 020-handoff-trials | 615406d | lpm_top | global route with the partition's antenna figures: 2 diodes on partition inputs in place of 744 | +0.316 | +0.060 | overflow 0 | 397,058 |
| 020-handoff-trials | 615406d | lpm_top | the new ECO stage on run 018's routed top | +0.110 | +0.072 | 0 markers |  |
| 021-release-candidate | 5b87a36 | lpm_level | make signoff from a clean checkout: SIGNOFF PASS, lock passed | +0.149 | +0.049 | drc, routing, LVS clean | 376,693 |
| 021-release-candidate | 5b87a36 | lpm_top | make signoff from a clean checkout: SIGNOFF FAIL on the record check alone | +0.300 | +0.082 | drc, routing, LVS clean | 398,018 |
| 022-release | 7851146 | lpm_level | global route, after repair | +0.237 | +0.147 | overflow 0 | 376,102 |
| 022-release | 7851146 | lpm_level | detailed route, 14 passes |  |  | 0 markers |  |
| 022-release | 7851146 | lpm_level | ECO stage, final database extracted | +0.099 | +0.049 | 0 markers |  |
| 022-release | 7851146 | lpm_level | make signoff from a clean clone: SIGNOFF PASS, lock and record passed | +0.149 | +0.049 | drc, routing, LVS clean | 376,693 |
| 022-release | 7851146 | lpm_top | global route, after repair | +0.327 | +0.051 | overflow 0 | 397,085 |
| 022-release | 7851146 | lpm_top | detailed route, 10 passes |  |  | 0 markers |  |
| 022-release | 7851146 | lpm_top | ECO stage, final database extracted | +0.300 | +0.067 | 0 markers |  |
| 022-release | 7851146 | lpm_top | make signoff from a clean clone: SIGNOFF PASS, lock and record passed | +0.300 | +0.082 | drc, routing, LVS clean | 398,018 |
| 022-release | 7851146 | lpm_level | signoff run --release on the same build: SIGNOFF PASS | +0.149 | +0.049 | drc, routing, LVS clean | 376,693 |
| 022-release | 7851146 | lpm_top | signoff run --release on the same build: SIGNOFF PASS | +0.300 | +0.082 | drc, routing, LVS clean | 398,018 |
| 022-release | 7851146 | lpm_level | strict antenna deck |  |  | 0 markers |  |
| 022-release | 7851146 | lpm_top | strict antenna deck, partitions inside |  |  | 20 markers: 4 gate shapes of 2 nets |  |
| 022-release | 7851146 | lpm_level | the kit's extra DRC rules |  |  | 0 markers |  |
| 022-release | 7851146 | lpm_top | the kit's extra DRC rules, partitions as black boxes |  |  | 0 markers |  |
| 023-bist-mode | 8e43f15 | lpm_level | global route, after repair | +0.231 | +0.131 | overflow 0 | 375,526 |
| 023-bist-mode | 1aa04c9 | lpm_level | detailed route, 14 passes |  |  | 6 markers, routed again by the ECO stage |  |
| 023-bist-mode | 1aa04c9 | lpm_level | ECO stage, final database extracted | +0.118 | +0.054 | 0 markers |  |
| 023-bist-mode | 1aa04c9 | lpm_level | make signoff from a clean clone with --record: SIGNOFF PASS, lock passed | +0.118 | +0.054 | drc, routing, LVS clean | 376,091 |
| 023-bist-mode | 1aa04c9 | lpm_top | global route, after repair | +0.338 | +0.088 | overflow 0 | 397,649 |
| 023-bist-mode | 1aa04c9 | lpm_top | detailed route, 9 passes |  |  | 0 markers |  |
| 023-bist-mode | 1aa04c9 | lpm_top | ECO stage, final database extracted | +0.303 | +0.081 | 0 markers |  |
| 023-bist-mode | 1aa04c9 | lpm_top | make signoff from a clean clone with --record: SIGNOFF PASS, lock passed | +0.303 | +0.077 | drc, routing, LVS clean | 398,596 |
| 023-bist-mode | 1aa04c9 | lpm_level | strict antenna deck |  |  | 0 markers |  |
| 023-bist-mode | 1aa04c9 | lpm_top | strict antenna deck, partitions inside |  |  | 50 markers: 10 gate shapes of 5 cells |  |
| 024-repeat | db446e9 | lpm_level | make signoff from a clean clone with --record, repeat of run 023: SIGNOFF PASS, lock passed | +0.118 | +0.054 | drc, routing, LVS clean | 376,091 |
| 024-repeat | db446e9 | lpm_top | make signoff from a clean clone with --record, repeat of run 023: SIGNOFF PASS, lock passed | +0.303 | +0.077 | drc, routing, LVS clean | 398,596 |
| 024-repeat | db446e9 | lpm_top | strict antenna deck, partitions inside |  |  | 50 markers, as run 023 |  |
| 025-antenna-layers | aaf44b8 | lpm_level | make signoff from a clean clone with --record: SIGNOFF PASS, lock passed; byte-identical to run 024 | +0.118 | +0.054 | drc, routing, LVS clean | 376,091 |
| 025-antenna-layers | aaf44b8 | lpm_top | ECO stage, final database extracted, three antenna margin rounds | +0.212 | +0.081 | 0 markers |  |
| 025-antenna-layers | aaf44b8 | lpm_top | make signoff from a clean clone with --record: SIGNOFF PASS, lock passed | +0.212 | +0.078 | drc, routing, LVS clean | 400,414 |
| 025-antenna-layers | aaf44b8 | lpm_level | strict antenna deck |  |  | 0 markers |  |
| 025-antenna-layers | aaf44b8 | lpm_top | strict antenna deck, partitions inside |  |  | 8 markers: 2 gate shapes of 1 cell |  |
| 026-gate-trial | fadf92b | lpm_top | top only on a copy of run 025's build, ECO stage, final database extracted | +0.278 | +0.084 | 0 markers; check_antennas 1 net |  |
| 026-gate-trial | fadf92b | lpm_top | strict antenna deck, partitions inside |  |  | 20 markers: 4 gate shapes of 2 cells |  |
