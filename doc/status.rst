Sancerre-LPM status
===================

This document keeps the state of the implementation between releases: what is closed, what is open with its figure, and the known weaknesses. The README gives the summary and the targets, signoff/pending lists every sign-off item that still fails, and runs/ holds the record of each run.

RTL freeze
----------

RTL freeze was declared at 95568d1, after both levels had been taken through GDS and ``signoff run`` on that RTL (runs 011 to 013). A later RTL change needs a reason from a report, a review or a failing test. One change has been made since. f7be3a8 adds a second request register to the fence table, so that its 256-way version read and its compare fall in separate cycles. The reason was the top's sign-off setup report of run 013, -0.543 ns on that path, which repair at the tree and at global route did not close. A trial at global route went from -0.242 to +0.318 ns (runs/014). The table now acts on a fence request two cycles after it arrives. The change was reviewed afresh ("Sancerre-LPM design review", Fence table request register), and the pipeline model now contains both request stages and passes ("Sancerre-LPM protocol models").

Open
----

* A full ``make signoff`` of both levels from a clean checkout on the present flow has not run end to end. Its order lets the partition's sign-off run beside the top's flow, and every stage's wall time goes to build/stage_times.csv.
* The partition of run 016 (commit e516fee) is the first on the present floorplan to end its detailed route with few markers (4 after 14 passes, 1 h 50 min, against 80 in run 015). Its ECO stage left 0 router markers, but the final database reads -0.247 ns of setup and +0.036 ns of hold by the flow's extraction, on ``p3[67]_reg`` to ``out_best[1]_reg``. Sign-off has not yet run on it. The ECO stage's setup repair cannot judge its own edits: a swapped pin or a new buffer leaves its nets without parasitics (EST-0027), so the repair read +0.110 ns there. A transition limit of the flow's own in the ECO stage (1.0 ns) made repair_design string sg13g2_buf_1 repeaters along the weak drivers' wires, and the result read -0.722 ns, so it was taken back (runs/016).
* The partition's worst paths have sg13g2_o21ai_1 cells driving 60 to 85 fF of routed wire at 0.9 to 1.3 ns, and 566 pins of the final database stand over 1 ns. The flow's repair before routing keeps to the Liberty's 2.5 ns transition limit and leaves such drivers. A strong buffer beside each weak driver of a long net, and a tighter transition target from placement on, are the next steps, and need a new pass of both levels.
* The top has not been routed on the partition's routed views of the present floorplan. Its trial on the partition's placement abstract reads +0.317 ns at global route, routes to 0 markers and, through its ECO stage, ends at +0.200 ns and hold +0.011 ns (runs/016).
* drc has not run on the present databases at either level. The top's drc of run 013 checked the kit's 512x64 SRAM cells inside each partition's GDS, where the partition's own drc takes them as black boxes, and found 16,384 Metal1 pin shapes off grid there. Sign-off counts a hardened block as checked only after its own run passes on the same GDS, which has not yet been tried.
* The top's clock-trunk check found 16 misses on run 014, at the APB clock's pin and at the core clock's root net beside a lockup latch output. Both clock pins now stand apart with 2 um clear, but this has not been measured on a routed top.
* Flat timing failed 2 of 6 mode and corner runs on run 014, on the partition's own setup path; not yet run on a final pair with the ECO stage.
* The partition's ECO stage holds the untouched clock-rule nets, and the router keeps only the technology's spacing from them. On run 014's partition the project's clock-trunk check then found 19 misses, new wires 0.25 to 0.31 um from a held trunk against 0.42 um. Held stripes drawn wider by the rule's extra spacing were tried and left 22 markers where the plain stripes left 3 (runs/016), so this stays open.

Known weaknesses
----------------

* The bench and sign-off's simulations use the project's own SRAM model (tb/sram_model.sv), written from the kit's datasheet, in place of the kit's, so that a breach of the ``A_MEN`` rule around ``A_BIST_EN`` is counted in mutant runs. ``make check-sram-model`` compares it with the kit's FUNCTIONAL view on random legal traffic at all three sizes (no difference). X handling and the kit's timed view were compared only by reading, and Icarus cannot compile the model, so the Icarus checks keep the kit's.
* A lookup that reaches a partition while its banks are held for BIST decodes the stale read-data word, and a single error in that word would be scrubbed to the lookup's address once the hold ends. The top never sends such a lookup; the partition interface keeps lookups away from the rise of ``bist_en`` only. Found by reading the RTL, not simulated.
* The top's supply taps of VSS lie on the ring's inner side, behind the VDD side on TopMetal2, so a TopMetal2 wire from outside the die cannot reach them without crossing VDD, and the top's LEF blocks TopMetal2 over the whole outline.
* The top's sign-off power counts a hardened partition's current only from the partition's own sign-off run (``power.macro_mw`` defaults to it). The top's run of run 014 had no such run beside it, so its power (41.84 mW) and IR drop (0.225%) leave out the four partitions (about 88 mW). ``make signoff`` runs the partition's sign-off first.
* The partition's TopMetal1 supply straps are judged for current density at neither level: the partition's own sign-off feeds its TopMetal1 pins as an ideal supply, and at the top they lie inside the partition's abstract, which the electromigration check leaves out. The supply report says so.
* The flow's Metal5 capacitance fit (0.181 fF/um) is 27% under the extraction on long runs beside the read buses (runs/015). Repair at global route therefore leaves weak drivers on such nets, which the ECO stage then repairs.
* Any detailed route on a routed database makes the router check the whole design again, and this OpenROAD reads routed clock-rule wires at default width. The ECO stage holds those nets as special wiring while it routes; only sign-off's routing, parasitics and LVS checks show that they came back whole.
* The top's global routing needed extra iterations in every pass. Run 015's trials detoured one host input through the west margin, which run 016's matched link pins removed.
* The top's tree clocks the SRAMs about 1.3 ns before the top's registers, which favours the read path and costs the address and write path.
* The electromigration check reads the LEF's via limits per cut, as the sign-off command does, and matches a via resistor to the via within 2 um of the rectangle between its two nodes.
* The flow's corner capacitance units (1.12 slow, 0.88 fast) are a table in the flow. The flow compares them with sign-off's corner SPEFs where a sign-off run has left them, and ``make check-spef-units`` does the same after every sign-off, so a change on either side fails.
* The TopMetal2 spacing check passes because no TopMetal2 shape of the top is wider than 5 um: the rule it checks does not yet apply to the present grid.
* The counter saturation bench (tb/lpm_regs_tb.sh) tests the register file alone, since sign-off's bench may not force inside the design; sign-off's coverage therefore still misses the saturation branch.

Mutants argued equivalent
-------------------------

The benches kill every mutant that sign-off's mutants check made on the present RTL except four, for which no port, register or memory content that the specification defines can differ. The arguments follow. They were worked by reading the RTL and are not proved.

Partition mutants 1 and 93 (read-data capture enable)
   Both only add loads to a bank's read-data register, after a BIST write or in every cycle. The SRAM changes its output only on a read or a write-through, neither the window nor the BIST controller writes through, and every read is loaded into the register in the next cycle, so an extra load copies the value that the register already holds. The register can differ only before the bank's first read, or after a core reset between a read and its load, and in both cases the next use of the register follows a read that loads it again. The one use without a read is a lookup that reaches the partition while its banks are held for BIST, whose result the interface leaves undefined and which the top never sends.

Partition mutant 21 (the window's write-valid flop without reset)
   The flop loads ``retire_valid`` at every edge, and ``retire_valid`` is low throughout a reset because it depends only on registers that are reset. The partition's ``rst_n`` is the top's synchronized reset, released two edges after the top's ``rst_n`` rises, so every reset spans a rising edge at which the flop clears. Before that edge it reaches only registers that are held in reset. Only a reset pulse shorter than one clock period would show a difference, and none can reach a partition.

Top mutant 106 (u_level3's BIST enable register left out of the functional hold)
   The hold then starts one cycle later and ends in the same cycle. The top raises ``bist_en`` only after every lookup has left the pipeline, every partition's window, scrub entry and pipeline are empty and every credit is home, and ``lkp_ready`` and ``host_ready`` stay low until BIST has ended. No lookup or write is in the partition in that cycle, so no macro pin or port can differ. The partition bench kills the same mutant at its own level (105).
