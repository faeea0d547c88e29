# Sancerre-LPM

Sancerre-LPM is the IPv4 longest-prefix-match engine of a carrier access router, in IHP SG13G2 at 115 MHz. It accepts one lookup per cycle (32-bit destination, 16-bit tag) and returns the 32-bit next-hop entry 30 cycles later. The hardened top level `lpm_top` holds the root table, the next-hop table, the fence table, the image walker, the APB registers and the March C- memory BIST controller, and four placements of one hardened trie-level partition `lpm_level` (`u_level2` to `u_level5`), each with four 512x64 SEC-DED node banks. There are 18 SRAM macros in all.

![lpm_level, final database of run 014](runs/lpm_level-final.png)

![lpm_top, final database of run 014](runs/lpm_top-final.png)

The design is **not signed off**. Both levels have been taken from RTL through detailed routing to GDS and hand-off views, and `signoff run` has run on each in every mode and corner. Run 013's top had the first full `signoff run` whose drc completed (5 h 9 min): SIGNOFF FAIL, with 23 checks passed, drc and lvs failed, and routing, antenna, slack, electrical and levels open. Its drc markers are router markers, Metal1 pin shapes inside the kit's SRAM cells within the partitions, and the top's supply pins off the 5 nm grid. Run 014, the latest pass, added a second request register to the fence table, made the flow read sign-off's corner capacitance, and took both levels through routing again (runs/014). On `signoff run --only` with every check but drc, the partition gives setup -0.279 ns on one path, 4 slew pins and 20 antenna nets, with hold, routing, LVS and IR clean. The top gives setup -0.024 ns on one path, hold +0.092 ns, no slew pin, 71 antenna nets, and 1,062 router markers at the partitions' pin fields with 19 LVS shorts. RTL freeze was declared at 95568d1; one later change has its reason below. The first picture shows the partition's final database: four node banks, the logic band between them, and the column gap without rows that carries the control pins up from the south edge. The second shows the top: the four partitions, and the band between them that holds the top's own logic and its two SRAMs.

## Targets

Each measured figure names the run and the commit that made it. Figures before detailed routing are read with placement or global-route parasitics, so they are estimates of the final timing.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, partition (slow corner, 5% derates, 0.25 ns uncertainty) | 8.695 ns | sign-off WNS -0.279 ns in func and bist (1 endpoint, bank 2 read data to `out_best[3]`), the flow's final report the same (+0.054 ns at global route, estimate) | run 014, f7be3a8 |
| core clock, top | 8.695 ns | sign-off WNS -0.024 ns in func and bist (1 endpoint), on the partition's views, with `signoff run --only` (+0.315 ns at global route, estimate); run 013 read -0.543 ns in its full `signoff run` | run 014, f7be3a8 |
| hold at the fast corner | no violation | partition +0.011 ns, top +0.092 ns on the partition's views, at sign-off | run 014, f7be3a8 |
| partition latency, `in_` to `out_` | at most 6 cycles | 5 (`bench_latency_cycles`) | `signoff run signoff/lpm_level.toml --only bench`, c012c7c |
| throughput, no rebuild | 1000 lookups per kcycle | 1000 (`bench_lookups_per_kcycle`) | `signoff run signoff/lpm_top.toml --only bench`, 95568d1 |
| throughput during a rebuild | at least 875 lookups per kcycle | 981 (`bench_rebuild_lookups_per_kcycle`) | as above |
| partition utilization | 56% on the routed database | 59.99% (373,277 um2 of cells in 622,220 um2, outline 1650.24 x 740.88 um, `make check-util-lpm_level`) | run 014, f7be3a8 |
| plain top-level channels | at most 40 um | 39.84 um by construction | runs/009, 1232763 |
| partition size | planned 16,000 cells (locked `cells` 32,000) | 9,980 cells after synthesis with W = 32 | runs/007, d3db1da |
| top's own size | planned 13,000 cells (locked `cells` 26,000) | 18,271 cells after synthesis (16,898 before the fence table's second request register) | run 014, f7be3a8 |
| cross-level clock arrival | partitions' registers within 300 ps of the top's | at most +0.276 ns (slow) and +0.153 ns (fast), flat on the final netlists and SPEF (`make check-clock-skew`) | run 014, f7be3a8 |
| static IR drop | 0.6% partition, 1.0% top, at peak power | both pass at sign-off: partition with ideal supplies at its TopMetal1 pins, top on its grid (0.46% at worst on run 013) | runs 013 and 014 |
| supply electromigration | 60% of the LEF's DC limit at 1.25 times peak | partition: worst Metal1 at 30.6% of the bar; top: worst Metal1 at 25.7% of the bar (`make check-em-<level>` on sign-off's current files) | run 014, f7be3a8 |
| DRC, LVS, antennas | clean | run 013's top, full sign-off: 75 metal and spacing DRC markers, 16,384 Metal1 pin shapes off grid inside the kit's SRAM cells, 64 TopMetal2 supply pin shapes off grid, 29 LVS shorts, 103 antenna nets. Run 014: partition LVS and routing clean, 20 antenna nets, drc not run; top 19 LVS shorts, 1,062 router markers, 71 antenna nets, drc not run | runs 013 and 014 |
| BIST on all 18 macros in the final netlist | passes | passes on the top's and the partitions' final netlists together, zero delay, through the APB registers (`make check-bist-netlist`): all 18 fail bits clear, a stuck read-data bit on `u_level4` bank 2 sets bit 10 alone, and `BIST_INVERT` sets all 18; sign-off's gatesim ran `+test=bist` and `bist_invert` on the top's final netlist with the partitions as RTL (run 012) | run 014, f7be3a8 |

## Status

Closed so far: the specification (doc/spec.rst), the interface manual (doc/interface.rst), the design review table (doc/design_review.rst), the integration notes (doc/integration.rst), the protocol models (doc/protocol_models.rst, `make model`), the RTL of both levels, both testbenches with their reference model, the constraints of the three modes at both levels, the flow of both levels from synthesis to GDS and hand-off views, and a first `signoff run` on each level in every mode and corner (runs/011, runs/012).

**RTL freeze** is declared at 95568d1. Both levels went through GDS and `signoff run` on that RTL (runs 011 to 013). Any later RTL change needs a reason from a report, a review or a failing test. One change since: f7be3a8 adds a second request register to the fence table, so that its 256-way version read and its compare fall in separate cycles. The reason is the top's sign-off setup report of run 013 (-0.543 ns on that path, which repair at the tree and at global route did not close). A trial at global route went from -0.242 to +0.318 ns, and the benches, coverage and mutants pass on the changed RTL (runs/014). The table now acts on a fence request two cycles after it arrives, one cycle later than before. That this is harmless is argued in the protocol models document; the Murphi pipeline model was not run again for it.

Open, each with its figure in signoff/pending:

- The partition (runs/014, `signoff run --only` with every check but drc): setup -0.279 ns on one path, bank 2's read data to `out_best[3]`, through weak cells that drive long nets; 4 slew pins on two window clock-gate enables, up to 2.585 ns against 2.507 ns; 20 antenna nets, up to a ratio of 743.7. Hold, routing, LVS, IR and the own checks pass. drc has not run on this partition: it was stopped to leave memory for the top's drc. These last misses need the repair on the routed wires (below). The flow's final report now reads sign-off's corner capacitance and gives the same slack as sign-off.
- The ECO stage. The cause of its DRT-1010 stop is found and removed (runs/012): extraction in the same session rewrote the wires' encoding, which the router misread. Its repair on the partition then routed to 3 markers, and sign-off read setup -0.515 ns, one hold path, 6 slew pins, one capacitance pin and one antenna net, but 235 clock nets with the non-default rule were left open while the router reported no marker there. The form that routes those nets again from their guides had reached 134 markers after 12 of its 14 passes when this revision was written, and is not yet judged, so `ROUTE_ECO=1` stays off by default.
- The top (runs/014, `signoff run --only` with every check but drc and the function checks): setup -0.024 ns on one path, the fence table's new version read; 71 antenna nets; the route stage's 1,062 markers at the partitions' control-pin fields (383 in run 013), with 440 shorts in the trace and 19 LVS shorts; LVS cannot count the partitions as clean until the partition signs off. Run 013's top had its full `signoff run` (SIGNOFF FAIL, drc 5 h 9 min). Its drc found router markers, 16,384 Metal1 pin shapes off the 5 nm grid inside the kit's SRAM cells within the partitions (each level black-boxes only its own SRAMs), and 64 supply pin shapes off grid, since the top's supply pins are centred on positions such as 343.088 um. drc has not run on run 014 at either level.
- Flat timing: on run 014's top and partition 2 of 6 mode and corner runs fail, on setup at the slow corner (-0.252 ns, the partition's own path inside each placement); hold passes in every run. On run 013's pair 4 of 6 failed. The cross-level clock arrival passes on both (+0.276 ns on run 014 against 300 ps). The top's clock-trunk width check finds 16 misses on run 014, where the APB clock and the core clock's root net pass 0.12 to 0.22 um from neighbours.
- `make signoff` has not run end to end from a clean checkout; it takes longer than one working session. The partition of run 014 ran through make from global route to views; the top of run 014 ran the flow's scripts stage by stage in make's order, since this pass's flow edits change the partition's stamps.

Known weaknesses:

- Mutants that survive the benches, although both levels pass the mutant bars. In the partition: the read-data capture enable (1, 93), the reset of the window's write-valid flop (21) and the functional `A_MEN` hold around `bist_en` (97, 105, 108). At the top: a state bit of the APB bridge after a failed transfer (8) and the partitions' BIST enables (93, 106). For each, no behaviour at the ports that the specification defines was found to differ; the `A_MEN` rule around `A_BIST_EN` is checked by assertions only, which mutant runs leave out. This reasoning is argued, not proved.
- The top's global routing needed 23 extra iterations, and its congestion iterations detoured one net to 0.848 pF (runs/009).
- The top's tree clocks the SRAMs about 1.3 ns before the top's registers, which favours the read path and costs the address and write path.
- The top's own logic is 18,271 cells after synthesis (16,898 before the fence table's second request register), above the plan's 13,000, mostly in the fence table.
- The electromigration check reads the LEF's via limits per cut, as the sign-off command does.
- Counter saturation at 32 bits is not tested.
- The route stage's antenna repair works on global routes, and detailed routing then breaks the rule on 20 nets of the partition (run 014, with a 50% margin; 16 at 30% in run 013) and 103 of the top (run 013). Only the ECO stage's repair, which is not yet on by default, works on the final wires.
- Any detailed route on a routed database makes the router check the whole design again: the marker-only ECO found 1,865 markers after its first pass where the route stage had left 16, and an ECO takes about as long as the route stage's first passes.
- This OpenROAD's detailed router misreads routed wires after an extraction in the same session (DRT-1010), and in an ECO it rewrote routed clock nets with a non-default rule into pieces while reporting no marker there. The flow works round both (extraction in its own session; those nets routed again), and only sign-off's routing, parasitics and LVS checks showed the second.
- The top's detailed route of run 012 spent most of each later pass on a few tiles in the band's centre (3 h 33 min for ten passes at 11 threads). At the lower placement density of run 013 it took 1 h 42 min at 8 threads, and its markers moved to the partitions' pin edges.
- The platform's wire estimates undercount Metal5 by half and give TopMetal1 nothing; the flow's own fitted figures (flow/fit_rc.py) replace them, fitted on one pass of each level with a median error of 12%.
- The electromigration script matches a via resistor to the via that lies within 2 um of the rectangle between its two nodes (f7be3a8). The solver puts the two nodes of the top's ring-crossing vias 3.6 um from the via, on either side of it. The script's self-test has cases for such a via, passing and failing, and for nodes 6.5 um from any via.
- The flow's corner SPEF copies take the capacitance units (1.12 slow, 0.88 fast) from sign-off's SPEF headers of run 013. If sign-off's corners change, the flow's copies will not follow.
- The TopMetal2 spacing check passes because no TopMetal2 shape of the top is wider than 5 um: the rule it checks does not yet apply to the present grid.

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
| `make ci` | the test command: model self-test, test cases reproduced, the bench's SRAM model against the kit's models, `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make place-lpm_level`, `make place-lpm_top` | synthesis, scan flops, floorplan, power grid and placement (`THREADS=8` by default) |
| `make cts-<level>`, `make grt-<level>`, `make route-<level>`, `make eco-<level>` | scan chains and clock tree, global route with repair and antennas, fill and detailed route (14 passes at the partition, 10 at the top, then saved), and the final database with extraction. With `ROUTE_ECO=1` the partition's ECO stage repairs timing, slew, capacitance and antennas on the routed wires and routes the touched, marker and non-default-rule nets again, and the top's routes its marker nets again; by default both keep the routed database |
| `make gds-<level>`, `make views-<level>` | GDS from the final DEF, and LEF, Liberty (one session a corner), netlist, SPEF and SDC |
| `make signoff` | every level to GDS and views, `signoff run` on each, then the project's own checks; every step runs and each verdict is printed |
| `make sim-checks`, `make phys-checks` | the project's own checks: the bench's SRAM model against the kit's models, scan shift, four-state reset and memory BIST simulations; flat timing, skew, utilization, electromigration, clock trunk width, TopMetal2 spacing and taps |
| `make check-lpm_level`, `make check-lpm_top` | the placed design against the floorplan and scan targets |
| `make model` | both Murphi models, about seven minutes, outside CI |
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
| 011-first-full-pass | 642c7f5 route stage | lpm_top | detailed route, eleventh pass (stopped with the session) | | | | | 990 markers | |
| 012-eco-and-top | b17dda7 | lpm_level | ECO, first form: repair and 14 passes | -0.129 | -0.31 | -0.185 | | 3 markers | |
| 012-eco-and-top | b17dda7 | lpm_level | `signoff run` on the first form, FAIL (235 clock nets open) | -0.515 | | -0.131 | | 365 DRC | 351,540 |
| 012-eco-and-top | 49be680 | lpm_level | `signoff run --record` on run 011's final database, OPEN | -1.342 | | -0.043 | | 2 DRC, 3 LVS shorts | 348,358 |
| 012-eco-and-top | b17dda7 | lpm_top | detailed route, 10 passes | | | | | 1,797 markers | |
| 012-eco-and-top | b17dda7 | lpm_top | final, flow | -0.657 | -52.34 | +0.082 | | 1,797 markers | |
| 012-eco-and-top | 49be680 | lpm_top | `signoff run --record`, FAIL (drc stopped out of memory) | -1.283 | | met | | 497 shorts | |
| 013-wire-estimates-and-grid | bd3a3fd | lpm_top | `signoff run --record` on run 012's database, FAIL (drc stopped out of memory) | -1.283 | | +0.084 | | 93 LVS shorts | 388,111 |
| 013-wire-estimates-and-grid | 1dbcfab | lpm_level | global route | -0.021 | -0.02 | +0.097 | 0 | | 356,660 |
| 013-wire-estimates-and-grid | 1dbcfab | lpm_level | detailed route, 14 passes | | | | | 40 markers | |
| 013-wire-estimates-and-grid | 1dbcfab | lpm_level | final, flow | +0.088 | 0 | -0.005 | | 40 markers | 356,747 |
| 013-wire-estimates-and-grid | 1dbcfab | lpm_level | `signoff run --record`, FAIL (a pending row matched nothing) | -0.176 | | -0.035 | | 6 DRC, 8 LVS shorts | 356,747 |
| 013-wire-estimates-and-grid | 9cac783 | lpm_top | place | -0.019 | -0.02 | -0.666 | | | 368,140 |
| 013-wire-estimates-and-grid | 9cac783 | lpm_top | cts | +0.069 | 0 | +0.051 | | | 386,347 |
| 013-wire-estimates-and-grid | 9cac783 | lpm_top | global route | -0.334 | -7.92 | +0.059 | 0 | | 397,640 |
| 013-wire-estimates-and-grid | 9cac783 | lpm_top | detailed route, 10 passes | | | | | 383 markers | |
| 013-wire-estimates-and-grid | 9cac783 | lpm_top | final, flow | -0.055 | -0.11 | +0.037 | | 383 markers | 397,810 |
| 013-wire-estimates-and-grid | 9cac783 | lpm_top | `signoff run --only`, every layout check but drc | -0.543 | | +0.047 | | 29 LVS shorts | 397,810 |
| 014-fence-stage-and-corner-rc | f7be3a8 | lpm_level | global route | +0.054 | 0 | +0.106 | 0 | | 373,151 |
| 014-fence-stage-and-corner-rc | f7be3a8 | lpm_level | detailed route, 14 passes | | | | | 1 marker | |
| 014-fence-stage-and-corner-rc | f7be3a8 | lpm_level | final, flow (sign-off's corner capacitance) | -0.279 | -0.28 | +0.011 | | 1 marker | 373,277 |
| 014-fence-stage-and-corner-rc | f7be3a8 | lpm_level | `signoff run --only`, every check but drc, FAIL (three pending rows matched nothing) | -0.279 | | +0.011 | | routing and LVS clean | 373,277 |
| 014-fence-stage-and-corner-rc | f7be3a8 flow, a3825b1 RTL | lpm_top | global route, trial on run 013's partition, old fence table | -0.242 | -6.76 | +0.051 | 0 | | 400,817 |
| 014-fence-stage-and-corner-rc | f7be3a8 | lpm_top | global route, trial on run 013's partition | +0.318 | 0 | +0.093 | 0 | | 397,775 |
| 014-fence-stage-and-corner-rc | f7be3a8 | lpm_top | global route, on run 014's partition | +0.315 | 0 | +0.063 | 0 | | 398,299 |

Areas are standard-cell areas. Slack is at the slow corner with 5% derates and 0.25 ns uncertainty; hold is at the fast corner.

