Sancerre-LPM status
===================

This document keeps the state of the implementation between releases: what is closed, what is open with its figure, and the known weaknesses. The README gives the summary and the targets, signoff/pending lists every sign-off item that still fails, and runs/ holds the record of each run.

RTL freeze
----------

RTL freeze was declared at 95568d1, after both levels had been taken through GDS and ``signoff run`` on that RTL (runs 011 to 013). A later RTL change needs a reason from a report, a review or a failing test. Two changes have been made since. f7be3a8 adds a second request register to the fence table, so that its 256-way version read and its compare fall in separate cycles. The reason was the top's sign-off setup report of run 013, -0.543 ns on that path, which repair at the tree and at global route did not close. A trial at global route went from -0.242 to +0.318 ns (runs/014). The table now acts on a fence request two cycles after it arrives. The change was reviewed afresh ("Sancerre-LPM design review", Fence table request register), and the pipeline model now contains both request stages and passes ("Sancerre-LPM protocol models").

8e43f15 gives the guard assertions in ``sram_256x64`` and ``sram_512x32`` the core reset as exemption, as ``level_bank`` has. The reason was a failing bench case: a core reset during BIST, which the specification allows, fired them while the root or next-hop table was under test (``lpm_top_tb +test=bist_reset``, "Sancerre-LPM design review", BIST mode change). The change touches assertions alone, and the wrappers' new reset input drives nothing else. The partition's synthesized netlist is byte-identical. The top's has the same 3,023 flip-flops, but its logic is mapped differently (18,312 cells in the synthesis report against 18,271). The cause of that difference was not traced.

Main since release 1.1
----------------------

Main differs from release 1.1 by the BIST mode change ("Sancerre-LPM design review", BIST mode change): the top SRAM wrappers' guard assertions with the core reset as exemption, and every mode's constraints at both levels holding the macros' ``A_BIST_EN`` pins by case analysis in place of the BIST select registers, so that those registers' paths are timed. One ``make signoff`` from a clean clone beside the locked limits into an empty build folder (run 023, 3 h 15 min at 12 threads; runs/023-bist-mode.rst) gave SIGNOFF PASS at ``lpm_level`` (setup +0.118 ns, hold +0.054 ns) and at ``lpm_top`` (setup +0.303 ns, hold +0.077 ns) with the lock check passing; it ran with ``--record``, so the record check was not applicable. Run 024 repeated it from a clean clone of db446e9 with byte-identical netlists and DEFs and the same sign-off figures, and runs/signoff.csv holds its record (runs/024-repeat.rst). The top bench's nine runs passed, ``bist_reset`` among them. Every one of the project's own simulation and physical checks passed on the same build except the strict antenna deck on the top's GDS (Open). ``signoff run --release``, the kit's extra DRC rules and ``make handoff`` were not run on main; release 1.1's hand-off stays that of 7851146.

Main then changes the antenna figures of both LEFs and the ECO stages' antenna margin (aaf44b8; "Sancerre-LPM integration notes", Antenna figures): each pin's diffusion, gate and metal are what the level's wiring joins to the pin layer by layer, and the margin adds a partition's joined metal for every gate on the partition's net. One ``make signoff`` from a clean clone of aaf44b8 beside the locked limits (run 025, 3 h 12 min at 12 threads; runs/025-antenna-layers.rst) gave SIGNOFF PASS at ``lpm_level`` (byte-identical to run 024: setup +0.118 ns, hold +0.054 ns) and at ``lpm_top`` (setup +0.212 ns, hold +0.078 ns), with ``--record``, so the record check was not applicable; runs/signoff.csv stays run 024's. The top holds 635 antenna diodes (run 024: 301). Every own check passed on the same build except the strict antenna deck at the top, now 8 markers on one cell (Open). Main's flow is aaf44b8's; the later commits change checks and documents only.

Release 1.1
-----------

Release 1.1 is commit 7851146, with release 1.0's RTL and the hand-off changes of "Sancerre-LPM design review", Release 1.0 hand-off. One ``make signoff`` from a clean clone of it, beside the locked limits, into an empty build folder (run 022, 4 h 42 min at 10 threads, alone on the machine) gave SIGNOFF PASS at ``lpm_level`` (setup +0.149 ns, hold +0.049 ns) and at ``lpm_top`` (setup +0.300 ns, hold +0.082 ns), with the lock and record checks passing at both levels, and every one of the project's own simulation and physical checks passed on the same build except the strict antenna deck on the top's GDS, which marks two nets (Open). ``signoff run --release`` on the same build then passed at both levels too, and the kit's extra DRC rules ran on the release GDS (runs/022-release.rst). "Sancerre-LPM releases", Release 1.1, gives what changed and why, the verdicts, the own checks and what was not run.

Release 1.0
-----------

Release 1.0 is commit 755efb3. One ``make signoff`` from a clean clone of it into an empty build folder (run 018, 4 h 38 min at 8 threads, alone on the machine) gave SIGNOFF PASS at ``lpm_level`` (setup +0.187 ns, hold +0.049 ns) and at ``lpm_top`` (setup +0.109 ns, hold +0.081 ns), and every one of the project's own simulation and physical checks passed on the same build. ``signoff run --release`` on the same build then passed at both levels too. signoff/pending was empty at the release. "Sancerre-LPM releases", Release 1.0, gives the verdicts, the own checks and what was not run. The kit's extra DRC rules then ran on the release GDS at both levels, each alone on the machine, with 862 rules and no marker (runs/018-lpm_top-extra-drc.txt, runs/018-lpm_level-extra-drc.txt).

Open
----

* The strict antenna deck at the top (signoff/pending, ``lpm_top-antenna-strict``). On run 025's top GDS with the partitions inside it marks one cell, 8 markers: the top's buffer ``place11668``, on ``u_walker.wr_data[43]`` into ``u_level5``'s ``wr_data[43]``, at a cumulative ratio of 200.66 through Metal4 against 200, which sign-off's check_antennas reads at 97.0 (runs/025-antenna-layers.rst). The partition's LEF states that pin's gate area on Metal5, where its wiring first joins a gate, and check_antennas takes it as joined from the pin's layer (Metal4) up, so it divides the top's Metal4 by a gate that is not yet joined there. Runs 023 and 024 marked five cells (50 markers) and release 1.1 two nets (20 markers); the partition's GDS alone has none. A rule that states such a gate as 0 and a margin that divides by the judged gate alone (run 026, a top-only trial) left 20 markers on two cells and one net over check_antennas' limit, and were taken out. A fix needs a LEF figure that does not lower the top's own gates' ratio on the layers below the partition's first gate, or the partition's gates joined on the pin's layer, and a new ``make signoff``.

Known weaknesses
----------------

* The bench and sign-off's simulations use the project's own SRAM model (tb/sram_model.sv), written from the kit's datasheet, in place of the kit's, so that a breach of the ``A_MEN`` rule around ``A_BIST_EN`` is counted in mutant runs. ``make check-sram-model`` compares it with the kit's FUNCTIONAL view on random legal traffic at all three sizes (no difference). X handling and the kit's timed view were compared only by reading, and Icarus cannot compile the model, so the Icarus checks keep the kit's.
* A lookup that reaches a partition while its banks are held for BIST decodes the stale read-data word, and a single error in that word would be scrubbed to the lookup's address once the hold ends. The top never sends such a lookup; the partition interface keeps lookups away from the rise of ``bist_en`` only. Found by reading the RTL, not simulated.
* The VSS taps leave through gaps in the VDD ring side, where VDD runs on TopMetal1 bridges under them. The bridges' current is argued from the LEF's limits, and the electromigration check judges them with the rest of the grid; no chip-level grid was drawn to them.
* The top's sign-off power counts each hardened partition as the power of the partition's own sign-off run (22.06 mW, from the partition bench's peak window), not from the partition's activity in the top's workload. ``make signoff`` runs the partition's sign-off before the top's so that the figure is there.
* The partition's sign-off is fed at one point per TopVia2 array of the top, at the array's centre, where the array covers its pin from end to end. The pin's current then flows through half the pin, so the drop and the straps' current density are upper bounds. All four placements give the same points in the partition's coordinates.
* The ECO stage's repair_design counts antenna diodes as fanout (sign-off does not), and it picks the smallest buffer for a net whose wire it cannot see (EST-0027). Both levels leave the two smallest buffers and the delay cells out of slew, capacitance and setup repair, and give the delay cells back to hold repair.
* ``buffer_weak_drivers`` buffers a logic gate's net at global route when its output slew exceeds 0.7 ns on a path within 1.0 ns of failing. Both thresholds were set from run 016's worst paths and have not been varied.
* The window's 32 gated entry clocks have their gates and root buffers beside the core clock's root, and their trunks crowd that corner of the band. The ECO stage's clock-spacing rounds cleared every miss there in run 017, and trial runs on run 016's partition left 19 to 27; the gates are not spread.
* The flow's Metal5 capacitance fit (0.181 fF/um) is 27% under the extraction on long runs beside the read buses (runs/015). Repair at global route therefore leaves weak drivers on such nets, which the ECO stage then repairs.
* Any detailed route on a routed database makes the router check the whole design again, and this OpenROAD reads routed clock-rule wires at default width. The ECO stage holds those nets as special wiring while it routes; only sign-off's routing, parasitics and LVS checks show that they came back whole.
* The top's global routing needed extra iterations in every pass. Run 015's trials detoured one host input through the west margin, which run 016's matched link pins removed.
* The top's tree clocks the SRAMs about 1.3 ns before the top's registers, which favours the read path and costs the address and write path.
* The electromigration check reads the LEF's via limits per cut, as the sign-off command does, and matches a via resistor to the via within 2 um of the rectangle between its two nodes.
* The flow's corner capacitance units (1.12 slow, 0.88 fast) are a table in the flow. The flow compares them with sign-off's corner SPEFs where a sign-off run has left them, and ``make check-spef-units`` does the same after every sign-off, so a change on either side fails.
* The TopMetal2 spacing check applies the wide-metal rule to the taps, the only TopMetal2 shapes of the top over 5 um wide; the straps and the ring are 5 and 4 um wide.
* The counter saturation bench (tb/lpm_regs_tb.sh) tests the register file alone, since sign-off's bench may not force inside the design; sign-off's coverage therefore still misses the saturation branch.
* The antenna figures in each LEF cover the level's own wiring on a pin's net up to the first cell, and leave out the metal inside the SRAMs and partitions on that net. No signal pin of the top reaches a partition or SRAM pin directly, so the top's figures are complete today.
* Each LEF states one gate area per pin, as check_antennas reads one. Where the level's wiring joins the first gate only above the pin's layer (115 of the partition's 186 inputs in run 025), the figure is that gate's area, stated on its layer, and a checker that takes it from the pin's layer up divides the outside wire's metal on the lower layers by a gate that is not yet joined there (Open). The diffusion is stated only where it is joined on the pin's layer, so a checker never counts a diode that is not yet joined, and may ask for diodes that the level's own wiring makes needless higher up.
* The ECO stage's antenna margin at the top adds a partition's joined metal to every gate on its net on every unprotected layer, whether or not the gate and the partition pin are joined on that layer, so it places diodes that the strict deck does not ask for: on run 025's final top it still reads 32 gate pins at or over 190, of which the deck marks none.
* The partition's margin judges its four SRAMs' ``A_BIST_EN`` at 270 after the ECO stage's diodes (runs 024 and 025): check_antennas reads no diode joined below their unprotected layers. The strict deck passes them.
* ``lpm_top_tb +test=bist_reset`` cuts BIST in the root table's test with ``BIST_INVERT`` set, when the sixteen banks' fail bits should already be set, and reads ``BIST_RESULT`` as 0 after the reset. It does not read the fail bits before the reset, so that the reset clears them rests on ``+test=bist_invert``'s result, not on a reading in the same run. It also takes BIST's entry as at most 64 cycles when it checks that the reset fell inside the table's window.
* ``make check-sram-guard`` (the mode-change rule's own bench, b481c4c) was added after run 023 and did not run in its ``make signoff``; it passes on the same RTL.
* Synthesis merges the top stages' two equal select registers, so ``u_nexthop.bist_en_q_reg`` drives the ``A_BIST_EN`` of both top macros.
* The top's taps check (``make selftest-taps``) fails on release 1.0's views only where copies of them are given (``TAPS_RELEASE_*``), since a fresh build folder holds none.
* The release commit's build/stage_times.csv gives each level's synthesis a wall time equal to the clock's epoch seconds (85f3527 halved the escape of the start time in the synthesis rule). The end times are right; main's rule is fixed (af59b25).
* The top's setup slack rose from +0.109 ns (release 1.0) to +0.300 ns, and its excepted endpoints fell from 4412 to 4406 and its timed endpoints from 27,048 to 27,045. The 744 partition-input diodes that the top no longer places (about 0.83 pF) may account for part of the slack; the worst paths and the six endpoints were not traced.

Mutants argued equivalent
-------------------------

The benches kill every mutant that sign-off's mutants check made on the present RTL except four, for which no port, register or memory content that the specification defines can differ. The arguments follow. They were worked by reading the RTL and are not proved.

Partition mutants 1 and 93 (read-data capture enable)
   Both only add loads to a bank's read-data register, after a BIST write or in every cycle. The SRAM changes its output only on a read or a write-through, neither the window nor the BIST controller writes through, and every read is loaded into the register in the next cycle, so an extra load copies the value that the register already holds. The register can differ only before the bank's first read, or after a core reset between a read and its load, and in both cases the next use of the register follows a read that loads it again. The one use without a read is a lookup that reaches the partition while its banks are held for BIST, whose result the interface leaves undefined and which the top never sends.

Partition mutant 21 (the window's write-valid flop without reset)
   The flop loads ``retire_valid`` at every edge, and ``retire_valid`` is low throughout a reset because it depends only on registers that are reset. The partition's ``rst_n`` is the top's synchronized reset, released two edges after the top's ``rst_n`` rises, so every reset spans a rising edge at which the flop clears. Before that edge it reaches only registers that are held in reset. Only a reset pulse shorter than one clock period would show a difference, and none can reach a partition.

Top mutant 106 (u_level3's BIST enable register left out of the functional hold)
   The hold then starts one cycle later and ends in the same cycle. The top raises ``bist_en`` only after every lookup has left the pipeline, every partition's window, scrub entry and pipeline are empty and every credit is home, and ``lkp_ready`` and ``host_ready`` stay low until BIST has ended. No lookup or write is in the partition in that cycle, so no macro pin or port can differ. The partition bench kills the same mutant at its own level (105).
