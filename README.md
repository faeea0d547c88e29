# Sancerre-LPM

Sancerre-LPM is the IPv4 longest-prefix-match engine of a carrier access router, in IHP SG13G2 at 115 MHz. It accepts one lookup per cycle (32-bit destination, 16-bit tag) and returns the 32-bit next-hop entry 30 cycles later. The hardened top level `lpm_top` holds the root table, the next-hop table, the fence table, the image walker, the APB registers and the March C- memory BIST controller, and four placements of one hardened trie-level partition `lpm_level` (`u_level2` to `u_level5`), each with four 512x64 SEC-DED node banks. There are 18 SRAM macros in all.

![lpm_top, the band's cells on run 017's final database](runs/lpm_top-run017-band.png)

Both levels are **signed off** on run 017's databases: `signoff run` gave SIGNOFF PASS at `lpm_level` (setup +0.187 ns, hold +0.049 ns) and at `lpm_top` on the partition's routed views (setup +0.109 ns, hold +0.081 ns), with drc, LVS, routing, antennas and IR clean (runs/017-lpm_level-signoff.txt, runs/017-lpm_top-signoff.txt). Each passing run was `make signoff-<level> SIGNOFF_ARGS=--record` on the build of run 017's `make signoff`, after that run's own sign-off of the partition failed only on a stale pending row and the recorded wire length, and after the top's ECO stage was fixed twice; one `make signoff` from a clean checkout has not yet run end to end, and release 1.0 is not made. The kit's extra DRC rules leave no marker on the partition and have not run at the top. The open items are below and in doc/status.rst; signoff/pending lists what still fails.

## Targets

Each measured figure names the run and the commit that made it. Figures before detailed routing are read with placement or global-route parasitics and are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, partition (slow corner, 5% derates, 0.25 ns uncertainty) | 8.695 ns | sign-off WNS +0.187 ns (SIGNOFF PASS); the flow read +0.137 ns on its final extraction | run 017, 00ad752 and 4e7c6a2 |
| core clock, top | 8.695 ns | sign-off WNS +0.109 ns in every mode (SIGNOFF PASS) | run 017, 9c42331 |
| hold at the fast corner | no violation | partition +0.049 ns, top +0.081 ns at sign-off | run 017 (4e7c6a2, 9c42331) |
| partition latency, `in_` to `out_` | at most 6 cycles | 5 (`bench_latency_cycles`) | CI at b1381f3 |
| throughput, no rebuild | 1000 lookups per kcycle | 1000 (`bench_lookups_per_kcycle`) | CI at b1381f3 |
| throughput during a rebuild | at least 875 lookups per kcycle | 981 (`bench_rebuild_lookups_per_kcycle`) | CI at b1381f3 |
| partition utilization | 56% on the routed database | 58.51% on the final database (16,716 cells, 376,546 um2, over 643,558 um2 of core less the four banks; `make check-util-lpm_level`) | run 017, 4e7c6a2 |
| outline | partition at most 1,267,000 um2, top at most 6,545,000 um2 | 1,243,966 um2 and 6,467,600 um2 | run 015, 3bf2c68 |
| plain top-level channels | at most 40 um | 39.84 um by construction | runs/009, 1232763 |
| sizes | about 77,000 cells and 18 SRAMs as placed | partition 9,980 cells after synthesis and 16,449 placed; top's own logic 18,271 after synthesis and 24,842 placed; 90,638 placed in all (four partitions and the top), with 18 SRAMs. Placed counts include 1,759 antenna diodes and 1,876 tie cells, and leave out fill (doc/spec.rst, Window depth and cells) | run 014, f7be3a8 |
| cross-level clock arrival | partitions' registers within 300 ps of the top's | at most +0.276 ns (slow) and +0.153 ns (fast), flat on the final netlists and SPEF (`make check-clock-skew`) | run 014, f7be3a8 |
| static IR drop | 0.6% partition, 1.0% top, at peak power | partition: VDD 0.064%, VSS 0.053% at sign-off (runs/017-power-lpm_level.rst); top: 0.225% on run 014, which counted no partition current | run 017 (4e7c6a2); run 014 (f7be3a8) |
| supply electromigration | 60% of the LEF's DC limit at 1.25 times peak | partition: worst Metal1 at 31.4% of the bar (`check/em.py` on sign-off's current files, runs/017-power-lpm_level.rst); top: worst Metal1 at 25.7% of the bar on run 014 | run 017 (4e7c6a2); run 014 (f7be3a8) |
| clock trunks | twice minimum width and spacing | 0 misses at both levels, closest neighbour 0.420 um (`check/clock_width.tcl` on the final databases) | run 017 (4e7c6a2, 9c42331) |
| DRC, LVS, antennas | clean | both levels: drc, routing, LVS and antennas clean at sign-off (the top with the partition's GDS inside); the kit's extra rules leave no marker on the partition and have not run at the top | run 017 (4e7c6a2, 9c42331) |
| BIST on all 18 macros in the final netlist | passes | passes on the top's and the partitions' final netlists together, zero delay, through the APB registers (`make check-bist-netlist`, 3 of 3 cases): all 18 fail bits clear, an injected stuck bit sets its macro's bit alone, `BIST_INVERT` sets all 18. Run on run 017's partition netlist and the top netlist of e1dbf09, whose ECO stage the last run replaced; not yet run on the top netlist of 9c42331 | run 017 |
| mutants | sign-off's bars | partition 28 of 30 killed (19 of 20 control), top 30 of 30 (19 of 20 control); the survivors are argued equivalent in doc/status.rst | CI at b1381f3 |

## Status

Closed: the specification, the interface manual, the design review table with the review of the fence table's request register, the integration notes, the protocol models (both run on the present RTL), the RTL of both levels (frozen at 95568d1, with one later change and its reason in doc/status.rst), both testbenches with their reference model, the constraints of the three modes at both levels, and the flow of both levels from synthesis to GDS and hand-off views (`make handoff`).

Open (doc/status.rst gives each with its figure): one `make signoff` from a clean checkout end to end and release 1.0; flat timing, cross-level skew, the top's electromigration and supply report on run 017's pair; the kit's extra DRC rules at the top.

## Tools

The flow needs the installed tools and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the repository.

| tool | used for |
| --- | --- |
| `signoff` | the project's sign-off command: every check of function, logic, timing, layout and decks (`signoff help`) |
| Yosys with read_slang | synthesis |
| OpenROAD | scan insertion, floorplan, power grid, placement and the later stages |
| Verilator | the testbenches, through `signoff` |
| Python 3 | the reference model and the test-case generator |
| rumur | the protocol models (`make model`, Debian package `rumur`) |
| KLayout | layout pictures, and later GDS and DRC |

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, test cases reproduced, the bench's SRAM model against the kit's models, the supply reports' self-test, `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make place-lpm_level`, `make place-lpm_top` | synthesis, scan flops, floorplan, power grid and placement (`THREADS=8` by default) |
| `make cts-<level>`, `make grt-<level>`, `make route-<level>`, `make eco-<level>` | scan chains and clock tree, global route with repair and antennas, fill and detailed route (14 passes at the partition, 10 at the top, then saved), and the final database with extraction. The ECO stage repairs slew, capacitance, setup, hold and antennas on the extracted routed wires and routes the touched nets again, with the untouched clock-rule nets held as they are |
| `make gds-<level>`, `make views-<level>` | GDS from the final DEF, and LEF, Liberty (one session a corner), netlist, SPEF and SDC |
| `make signoff` | every level to GDS and views, `signoff run` on each (the partition's beside the top's flow), then the project's own checks; every step runs, each verdict is printed, and every stage's wall time goes to build/stage_times.csv |
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF at three corners, netlist and the SDC of each mode, with a manifest, into build/handoff |
| `make sim-checks`, `make phys-checks` | the project's own checks: the bench's SRAM model against the kit's models, scan shift, four-state reset and memory BIST simulations; flat timing, skew, utilization, electromigration, clock trunk width, TopMetal2 spacing and taps |
| `make power-report` | electromigration and IR reports of both levels from their sign-off runs and the electromigration check, into build/check (also the last of `make phys-checks`) |
| `make check-lpm_level`, `make check-lpm_top` | the placed design against the floorplan and scan targets |
| `make model` | both Murphi models, about seven minutes, outside CI |
| `python3 model/gen_cases.py` | regenerates tests/cases |

Build outputs go to build/, which is never committed. A stage runs again when the content of one of its inputs changes. The top's stages read the partition's routed views; `make abstract-lpm_level` writes an abstract from placement for trials before the partition is routed.

## Runs

runs/index.rst lists every run with its stage in words, runs/runs.csv holds one row per stage reached, and runs/NNN-*.rst records each run that decided something. The latest:

| run | commit | level | stage | WNS (ns) | hold WNS (ns) | markers | area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 016-link-pins-straps-chains | e516fee | lpm_level | ECO stage, final database extracted | -0.247 | +0.036 | 0 | |
| 017-weak-drivers-and-clock-spacing | 00ad752 | lpm_level | global route after repair (81 weak drivers buffered) | +0.237 | +0.147 | overflow 0 | 376,102 |
| 017-weak-drivers-and-clock-spacing | 00ad752 | lpm_level | detailed route, 14 passes (1 h 23 min) | | | 0 | |
| 017-weak-drivers-and-clock-spacing | 4e7c6a2 | lpm_level | ECO stage, final database extracted | +0.137 | +0.049 | 0, and 0 clock spacing misses | |
| 017-weak-drivers-and-clock-spacing | 4e7c6a2 | lpm_level | `make signoff-lpm_level SIGNOFF_ARGS=--record`: SIGNOFF PASS | +0.187 | +0.049 | drc (also with the kit's extra rules), routing, LVS clean | 376,546 |
| 017-weak-drivers-and-clock-spacing | 4e7c6a2 | lpm_top | global route after repair (52 weak drivers buffered) | +0.321 | +0.057 | overflow 0 | 401,322 |
| 017-weak-drivers-and-clock-spacing | 4e7c6a2 | lpm_top | detailed route, 9 passes (51 min) | | | 0 | |
| 017-weak-drivers-and-clock-spacing | 4e7c6a2 | lpm_top | ECO stage, one round, final database extracted | -0.755 | +0.072 | 0 | |
| 017-weak-drivers-and-clock-spacing | e1dbf09 | lpm_top | ECO stage with buf_1 and buf_2 left out; sign-off failed only slack and electrical on one ECO cell (drc, LVS, routing, IR passed) | -0.641 | +0.072 | 0 | |
| 017-weak-drivers-and-clock-spacing | 9c42331 | lpm_top | ECO stage with buffers and delay cells left out, final database extracted | +0.109 | +0.072 | 0, and 0 clock spacing misses | |
| 017-weak-drivers-and-clock-spacing | 9c42331 | lpm_top | `make signoff-lpm_top SIGNOFF_ARGS=--record`: SIGNOFF PASS | +0.109 | +0.081 | drc, routing, LVS clean | 402,080 |
