# Sancerre-LPM

Sancerre-LPM is the IPv4 longest-prefix-match engine of a carrier access router, in IHP SG13G2 at 115 MHz. It accepts one lookup per cycle (32-bit destination, 16-bit tag) and returns the 32-bit next-hop entry 30 cycles later. The hardened top level `lpm_top` holds the root table, the next-hop table, the fence table, the image walker, the APB registers and the March C- memory BIST controller, and four placements of one hardened trie-level partition `lpm_level` (`u_level2` to `u_level5`), each with four 512x64 SEC-DED node banks. There are 18 SRAM macros in all.

![lpm_level, final database of run 011](runs/lpm_level-final.png)

The design is **not signed off**. The partition has been taken through detailed routing to GDS and hand-off views, and `signoff run` has run on it in every mode and corner: SIGNOFF OPEN, with setup, hold, slew, capacitance, antennas and the route stage's 16 markers on the pending list (run 011, 8ff6a41). The top's detailed route on the partition's clock-tree abstract had not ended when this revision was written, so the top has no GDS, view or sign-off run yet, and RTL freeze has not been declared. The picture shows the partition's final database: four node banks, the logic band between them, and the column gap without rows that carries the control pins up from the south edge.

## Targets

Each measured figure names the run and the commit that made it. Figures before detailed routing are read with placement or global-route parasitics, so they are estimates of the final timing.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, partition (slow corner, 5% derates, 0.25 ns uncertainty) | 8.695 ns | sign-off WNS -1.342 ns in func and -1.195 ns in bist, 43 endpoints (+0.066 ns at global route, estimate) | run 011, 0fa39a3 (runs/008, 5aa53fd) |
| core clock, top | 8.695 ns | WNS +0.047 ns, TNS 0 at global route with a second repair round on the new routes (estimate); -4.165 ns with one round, on nets that the incremental route detoured through the band's centre | runs/010, 95568d1 and the global-route stage of this revision |
| hold at the fast corner | no violation | partition -0.043 ns at sign-off (6 endpoints); top +0.083 ns at global route (estimate) | run 011, runs/010 |
| partition latency, `in_` to `out_` | at most 6 cycles | 5 (`bench_latency_cycles`) | `signoff run signoff/lpm_level.toml --only bench`, c012c7c |
| throughput, no rebuild | 1000 lookups per kcycle | 1000 (`bench_lookups_per_kcycle`) | `signoff run signoff/lpm_top.toml --only bench`, 95568d1 |
| throughput during a rebuild | at least 875 lookups per kcycle | 981 (`bench_rebuild_lookups_per_kcycle`) | as above |
| partition utilization | 56% on the routed database | 55.99% (348,358 um2 of cells in 622,220 um2, outline 1650.24 x 740.88 um) | run 011, 0fa39a3 |
| plain top-level channels | at most 40 um | 39.84 um by construction | runs/009, 1232763 |
| partition size | planned 16,000 cells (locked `cells` 32,000) | 9,980 cells after synthesis with W = 32 | runs/007, d3db1da |
| top's own size | planned 13,000 cells (locked `cells` 26,000) | 16,898 cells after synthesis | `make synth-lpm_top`, 95568d1 |
| cross-level clock arrival | partitions' registers within 300 ps of the top's | +0.33 to +0.36 ns after the tree (estimate, from the views) | runs/009, 1232763 |
| static IR drop | 0.6% partition, 1.0% top, at peak power | partition 0.096% with ideal supplies at its TopMetal1 pins; top not measured | run 011, 0fa39a3 |
| supply electromigration | 60% of the LEF's DC limit at 1.25 times peak | partition: worst Metal1 at 33.2% of the bar (`make check-em-lpm_level`); top not measured | run 011, 0fa39a3 |
| DRC, LVS, antennas | clean | partition: 2 DRC (M2.b, M3.b), 3 LVS shorts, 24 antenna nets; top not run | run 011, 0fa39a3 |
| BIST on all 18 macros in the final netlist | passes | passes on RTL (`+test=bist`); final netlist not built | `signoff run signoff/lpm_top.toml --only bench`, 95568d1 |

## Status

Closed so far: the specification (doc/spec.rst), the interface manual (doc/interface.rst), the design review table (doc/design_review.rst), the integration notes (doc/integration.rst), the protocol models (doc/protocol_models.rst, `make model`), the RTL of both levels, both testbenches with their reference model, the constraints of the three modes at both levels, the flow of both levels from synthesis to detailed route, and the partition's GDS and hand-off views. `make signoff` exists and has been run only as far as the list below says.

Open:

- The partition's sign-off misses (run 011), each a row of signoff/pending: setup on the window's clock-gate enables, whose nets detailed routing lengthened; hold at one bank's data inputs; the banks' `A_BIST_EN` slew, whose net the flow's mode holds constant; bank `A_DOUT` capacitance; 24 antenna nets; and the route stage's 16 markers (spacing beside non-default clock nets, 3 shorts). The ECO stage's repair closed setup and hold in the flow (+0.165 ns, +0.080 ns), but its route stops with DRT-1010 on rerouted tie nets at the banks' tie-off pins, so `ROUTE_ECO=1` is off by default and this pass kept the routed database.
- The top. Its detailed route on the partition's clock-tree abstract (whose LEF is identical to the routed view's) stood at 990 markers after 11 passes at this revision, with the route stage capped at 14 passes. Its final database, GDS, views and `signoff run` follow when it ends, and so do the checks that need it: flat timing, cross-level skew, the top's electromigration, TopMetal2 spacing, taps, and the top's scan and reset simulations. The top of this pass was run stage by stage outside make, on the abstract; `make` builds it on the routed views.
- The partition's utilization is 55.99%, just under 56%. The outline that 56% gives from this pass's cell area is the present one (runs/011).
- The top's flat skew: the partitions' registers were clocked 0.33 to 0.36 ns after the top's own at the tree (estimate), over the 300 ps bar.
- RTL freeze is not declared: the top has not reached sign-off.

Known weaknesses:

- Mutants that survive the benches, although both levels pass the mutant bars. In the partition: the read-data capture enable (1, 93), the reset of the window's write-valid flop (21) and the functional `A_MEN` hold around `bist_en` (97, 105, 108). At the top: a state bit of the APB bridge after a failed transfer (8) and the partitions' BIST enables (93, 106). For each, no behaviour at the ports that the specification defines was found to differ; the `A_MEN` rule around `A_BIST_EN` is checked by assertions only, which mutant runs leave out. This reasoning is argued, not proved.
- The top's global routing needed 23 extra iterations, and its congestion iterations detoured one net to 0.848 pF (runs/009).
- The top's tree clocks the SRAMs about 1.3 ns before the top's registers, which favours the read path and costs the address and write path.
- The top's own logic is 16,898 cells after synthesis, above the plan's 13,000, mostly in the fence table.
- The electromigration check reads the LEF's via limits per cut, as the sign-off command does.
- Counter saturation at 32 bits is not tested.
- The route stage's antenna repair works on global routes, and detailed routing then breaks the rule on 24 nets of the partition. Only the ECO stage's repair, which does not yet route, works on the final wires.
- Any detailed route on a routed database makes the router check the whole design again: the marker-only ECO found 1,865 markers after its first pass where the route stage had left 16, and took about as long as the route stage's first passes.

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
| `make ci` | the test command: model self-test, test cases reproduced, `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make place-lpm_level`, `make place-lpm_top` | synthesis, scan flops, floorplan, power grid and placement (`THREADS=8` by default) |
| `make cts-<level>`, `make grt-<level>`, `make route-<level>`, `make eco-<level>` | scan chains and clock tree, global route with repair and antennas, fill and detailed route (14 passes at the partition, 10 at the top, then saved), and the final database with extraction. With `ROUTE_ECO=1` the partition's ECO stage repairs timing, slew, capacitance and antennas on the routed wires and routes the touched, marker and non-default-rule nets again, and the top's routes its marker nets again; by default both keep the routed database |
| `make gds-<level>`, `make views-<level>` | GDS from the final DEF, and LEF, Liberty (one session a corner), netlist, SPEF and SDC |
| `make signoff` | every level to GDS and views, `signoff run` on each, then the project's own checks; every step runs and each verdict is printed |
| `make sim-checks`, `make phys-checks` | the project's own checks: scan shift and four-state reset simulations; flat timing, skew, utilization, electromigration, clock trunk width, TopMetal2 spacing and taps |
| `make check-lpm_level`, `make check-lpm_top` | the placed design against the floorplan and scan targets |
| `make model` | both Murphi models, about five minutes, outside CI |
| `python3 model/gen_cases.py` | regenerates tests/cases |

Build outputs go to build/, which is never committed. A stage runs again when the content of one of its inputs changes. The top's stages read the partition's routed views; `make abstract-lpm_level` writes an abstract from placement for trials before the partition is routed.

## Runs

runs/runs.csv holds one row per run (stage reached, WNS, TNS, hold, overflow, DRC count, area), and runs/NNN-*.rst records each run that decided something.

| run | commit | level | stage | WNS (ns) | TNS (ns) | hold WNS (ns) | overflow | DRC | area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 001-level-first-placement | uncommitted | lpm_level | place | -5.005 | -1391.45 | -0.591 | | | 300,318 |
| 002-level-outline | uncommitted | lpm_level | place | -3.631 | -801.80 | -0.556 | | | 318,458 |
| 003-level-registered-bist-select | d3db1da | lpm_level | place | +0.134 | 0 | -0.567 | | | 305,160 |
| 004-top-placement | d3db1da | lpm_top | place | +0.098 | 0 | -0.701 | | | 361,042 |
| 005-level-clock-tree | uncommitted | lpm_level | cts | +0.059 | 0 | +0.037 | | | 366,694 |
| 006-level-route | uncommitted | lpm_level | global route | -0.209 | -0.97 | +0.048 | 0 | | 368,359 |
| 006-level-route | uncommitted | lpm_level | detailed route, first pass (stopped) | -0.209 | -0.97 | +0.048 | 0 | 27,479 markers | 368,359 |
| 007-window-depth | d3db1da | lpm_level | synth | | | | | | 234,812 |
| 008-level-outline-and-pins | bb358fa | lpm_level | global route | +0.023 | 0 | +0.013 | 0 | | 347,543 |
| 008-level-outline-and-pins | bb358fa | lpm_level | detailed route, ninth pass (stopped) | +0.023 | 0 | +0.013 | 0 | 130 markers | 347,543 |
| 008-level-outline-and-pins | 5aa53fd | lpm_level | global route | +0.066 | 0 | +0.050 | 0 | | 348,227 |
| 009-top-route | 1232763 | lpm_top | global route | -2.231 | -130.78 | +0.058 | 0 | | 386,473 |
| 010-top-walker-register | 95568d1 | lpm_top | global route | -4.165 | -341.44 | +0.083 | 0 | | 387,612 |
| 010-top-walker-register | 95568d1 + second repair round | lpm_top | global route, trial | +0.047 | 0 | +0.083 | 0 | | 388,002 |
| 011-first-full-pass | 5aa53fd flow, 642c7f5 route stage | lpm_level | detailed route, 14 passes | | | | | 16 markers | |
| 011-first-full-pass | 0fa39a3 | lpm_level | final, flow | -0.774 | -7.57 | -0.019 | | 16 markers | 348,358 |
| 011-first-full-pass | 0fa39a3 | lpm_level | `signoff run --record`, FAIL | -1.342 | | -0.043 | | 2 DRC, 3 LVS shorts | 348,358 |
| 011-first-full-pass | 8ff6a41 | lpm_level | `signoff run`, OPEN | -1.342 | | -0.043 | | 2 DRC, 3 LVS shorts | 348,358 |
| 011-first-full-pass | 642c7f5 route stage | lpm_top | detailed route, eleventh pass (running) | | | | | 990 markers | |

Areas are standard-cell areas. Slack is at the slow corner with 5% derates and 0.25 ns uncertainty; hold is at the fast corner.

