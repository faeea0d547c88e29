Sancerre-LPM status
===================

This document keeps the state of the implementation between releases: what is closed, what is open with its figure, and the known weaknesses. The README gives the summary and the targets, signoff/pending lists every sign-off item that still fails, and runs/ holds the record of each run.

RTL freeze
----------

RTL freeze was declared at 95568d1, after both levels had been taken through GDS and ``signoff run`` on that RTL (runs 011 to 013). A later RTL change needs a reason from a report, a review or a failing test. One change has been made since. f7be3a8 adds a second request register to the fence table, so that its 256-way version read and its compare fall in separate cycles. The reason was the top's sign-off setup report of run 013, -0.543 ns on that path, which repair at the tree and at global route did not close. A trial at global route went from -0.242 to +0.318 ns (runs/014). The table now acts on a fence request two cycles after it arrives. The change was reviewed afresh ("Sancerre-LPM design review", Fence table request register), and the pipeline model now contains both request stages and passes ("Sancerre-LPM protocol models").

Release 1.0
-----------

Release 1.0 is commit 755efb3. One ``make signoff`` from a clean clone of it into an empty build folder (run 018, 4 h 38 min at 8 threads, alone on the machine) gave SIGNOFF PASS at ``lpm_level`` (setup +0.187 ns, hold +0.049 ns) and at ``lpm_top`` (setup +0.109 ns, hold +0.081 ns), and every one of the project's own simulation and physical checks passed on the same build. ``signoff run --release`` on the same build then passed at both levels too. signoff/pending was empty at the release, and now holds the row of the strict antenna deck (Open). "Sancerre-LPM release 1.0" gives the verdicts, the own checks and what was not run. The kit's extra DRC rules then ran on the release GDS at both levels, each alone on the machine, with 862 rules and no marker (runs/018-lpm_top-extra-drc.txt, runs/018-lpm_level-extra-drc.txt).

Open
----

* Eight nets break the kit's antenna rule Ant.b (a cumulative metal-to-gate ratio of 200) in a strict copy of its antenna deck, run on the release GDS after the release run (``make antenna-strict-<level>``, runs/018-extra-drc-and-antennas.rst). Sign-off's check_antennas passes all eight.

  * Five partition nets into the SRAMs' ``A_BIST_ADDR`` and ``A_DIN`` pins of banks 0 and 2, at 200.5 to 241.5. The SRAM's LEF gives the metal inside the macro as a partial area on Metal2, about 55 to 60 points of ratio, which check_antennas leaves out (it reads 173 to 190), and the nets run on Metal4 up the channel between the banks with the driver joined only on Metal5.
  * The top's ``load_slew13769/A`` at 253.3 on Metal2. The top's ECO stage buffered the net of ``u_level2/scan_en`` and left the partition-input diode ``partition_diode_99`` alone on the new buffer's output, so the buffer's input sees the top's wire and the partition's wire inside the abstract without a diode. Four more partition diodes were left on nets without a partition pin the same way, with no marker.
  * ``_00470_`` in the partition and ``net11653`` at the top, at 200.5 and 200.3 (check_antennas 199.8 and 199.6).

  A trial put twelve sg13g2_antennanp diodes beside the marked loads on copies of the release databases and routed their nets again with the ECO stage's procedures. Router and check_antennas were clean, and the strict deck found no marker at either level. The ECO stages of both levels now repair this by rule (``antenna_margin_diodes`` in flow/eco_route.tcl, and the return of partition-input diodes in flow/lpm_top/eco.tcl), and ``make phys-checks`` runs the strict deck on the top's GDS and fails on any marker. Those lines ran on copies of the release's final databases (runs/018-extra-drc-and-antennas.rst, Repairs): 26 diodes at the partition and 10 at the top, five partition diodes back on their pins and one buffer removed, routed clean, and the strict deck found no marker at either level. The partition's flow report read setup +0.119 ns and hold +0.049 ns after them (release +0.137 and +0.049 ns); sign-off did not run on those copies. In run 019, a ``make signoff`` at 4ada94b on a copy of the release build (runs/019-antenna-eco.rst), the partition's new ECO stage placed 26 diodes and its sign-off passed (setup +0.170 ns, hold +0.049 ns, 29 passed); the strict antenna deck found no marker on its GDS. The top reruns from scan insertion, since the partition's Liberty views change, and its run had not finished when this was written, so the top's sign-off, the project's checks and the strict deck on the top's GDS are still to come, and a release needs a ``make signoff`` from a clean checkout.
* The release run's clone had no locked limits beside its folder, so sign-off's lock check printed N/A there. ``signoff run --only lock`` on the same configuration in the working checkout passed at both levels, and CI runs it on every landing.

Known weaknesses
----------------

* The bench and sign-off's simulations use the project's own SRAM model (tb/sram_model.sv), written from the kit's datasheet, in place of the kit's, so that a breach of the ``A_MEN`` rule around ``A_BIST_EN`` is counted in mutant runs. ``make check-sram-model`` compares it with the kit's FUNCTIONAL view on random legal traffic at all three sizes (no difference). X handling and the kit's timed view were compared only by reading, and Icarus cannot compile the model, so the Icarus checks keep the kit's.
* A lookup that reaches a partition while its banks are held for BIST decodes the stale read-data word, and a single error in that word would be scrubbed to the lookup's address once the hold ends. The top never sends such a lookup; the partition interface keeps lookups away from the rise of ``bist_en`` only. Found by reading the RTL, not simulated.
* The top's supply taps of VSS lie on the ring's inner side, behind the VDD side on TopMetal2, so a TopMetal2 wire from outside the die cannot reach them without crossing VDD, and the top's LEF blocks TopMetal2 over the whole outline.
* The top's sign-off power counts each hardened partition as the power of the partition's own sign-off run (22.06 mW, from the partition bench's peak window), not from the partition's activity in the top's workload. ``make signoff`` runs the partition's sign-off before the top's so that the figure is there.
* The partition's TopMetal1 supply straps are judged for current density at neither level: the partition's own sign-off feeds its TopMetal1 pins as an ideal supply, and at the top they lie inside the partition's abstract, which the electromigration check leaves out. The supply report says so.
* The ECO stage's repair_design counts antenna diodes as fanout (sign-off does not), and it picks the smallest buffer for a net whose wire it cannot see (EST-0027). At the top the two smallest buffers are now left out of that repair; the partition's ECO stage still allows them, and passed on run 017.
* ``buffer_weak_drivers`` buffers a logic gate's net at global route when its output slew exceeds 0.7 ns on a path within 1.0 ns of failing. Both thresholds were set from run 016's worst paths and have not been varied.
* The window's 32 gated entry clocks have their gates and root buffers beside the core clock's root, and their trunks crowd that corner of the band. The ECO stage's clock-spacing rounds cleared every miss there in run 017, and trial runs on run 016's partition left 19 to 27; the gates are not spread.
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
