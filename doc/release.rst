Sancerre-LPM releases
=====================

This document gives each release of the block: its commit, the run that made it, the sign-off verdicts, the project's own checks, the pending list, what was not run and the known weaknesses at the time. "Sancerre-LPM status" keeps the state between releases. The newest release comes first; each older release's section stays as its record.

Release 1.1
-----------

Release 1.1 is commit 7851146 on main. Its ``make signoff``, run from a clean clone of that commit into an empty build folder with the locked limits beside the clone (run 022), gave the figures below and in the README. The run used 10 threads for the flow and 5 for the partition's sign-off, which ran beside the top's flow, and took 4 h 42 min of wall time on the 15-core machine with nothing else running. runs/022-release.rst is its record, and runs/022-stage-times.csv its stage times, every step of ``make signoff`` included. The RTL is release 1.0's.

What changed since release 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's hand-off views and records were read as chip integration would use them ("Sancerre-LPM design review", Release 1.0 hand-off). Each change below answers one finding there.

* Antennas. The strict copy of the kit's antenna deck marked eight nets of release 1.0 over the cumulative ratio of 200, where sign-off's check_antennas passed them (HR-1). Both ECO stages now put a diode beside every gate pin within 5% of the limit, a macro pin's own LEF metal added. Both LEFs now carry antenna figures on every signal pin, written from the final database by flow/lef_antenna.py in ``make views-<level>`` (HR-2; "Sancerre-LPM integration notes", Antenna figures), so the top's antenna check judges the top's wires into the partitions. The top therefore no longer places a diode beside every partition input by habit (744 in release 1.0): its antenna repair placed none on partition-input nets in this run. The strict deck still finds two such nets at the top (below). ``make phys-checks`` runs the strict deck at both levels.
* ECO buffer choice. Both ECO stages leave sg13g2_buf_1, sg13g2_buf_2 and the delay cells out of slew, capacitance and setup repair, whose nets' wire the repair cannot see (EST-0027), and give the delay cells back to hold repair (HR-5). Before, only the top's stage left the two smallest buffers out.
* Supply taps. Release 1.0's 20 taps were pins of their own, none touched the die edge, the VSS taps lay behind the VDD ring side on TopMetal2 and the LEF obstructed TopMetal2 over the whole outline (HR-3). The top now has one supply pin per rail with ten ports, each tap drawn to its die edge, the VSS taps led through gaps in the VDD ring side with TopMetal1 bridges under them, and the LEF's TopMetal2 obstruction open over every tap. ``make check-taps`` measures this on the final database and the LEF.
* The partition's TopMetal1 straps in the supply figures. Release 1.0's partition sign-off fed its TopMetal1 pins as ideal supplies, so neither level's drop held those straps and no electromigration figure judged their current (HR-4). The partition's sign-off is now fed at the 22 points per rail where the top's TopVia2 arrays land on its pins (check/partition_feed.py, ``make check-partition-feed``), and the supply reports and ``make check-em-lpm_level`` judge the straps.
* Records and views. build/stage_times.csv times synthesis, GDS, each corner's views, the LEF antenna step and every own check beside the OpenROAD stages; ``make picture-lpm_top`` draws the whole top from its GDS. The sign-off record (runs/signoff.csv) was renewed from run 021, the first clean run of these changes, whose top moved from release 1.0's record (setup +0.109 to +0.300 ns).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

``signoff run`` (signoff 1.6d) on each level's final database, as ``make signoff`` calls it, with the lock check judging the locked limits beside the clone and the record check holding each level's figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup WNS
     - hold WNS
     - checks
     - wall time
   * - ``lpm_level``
     - SIGNOFF PASS
     - +0.149 ns
     - +0.049 ns
     - 30 passed, lock and record among them
     - 10 min 2 s (5 cores)
   * - ``lpm_top``
     - SIGNOFF PASS
     - +0.300 ns
     - +0.082 ns
     - 31 passed, lock and record among them
     - 17 min 45 s (10 cores)

The verdict lines and every check's notes are in runs/022-lpm_level-signoff.txt and runs/022-lpm_top-signoff.txt. The top was signed off on the partition's routed views, and its drc and LVS take the partition's GDS inside it as a black box that passed in the partition's own run of the same GDS. The partition's IR check fed it at the 22 points per rail of power.sources, and the top counted each partition with the 22.06 mW of the partition's own run. Sign-off's drc ran the kit's main rules; its extra rules are left out at both levels, as in release 1.0, and ran on their own after the release run (below). The top's setup slack is 0.19 ns above release 1.0's, and its placed cells fell from 25,197 to 24,478, with 744 partition-input diodes no longer placed; the worst paths of the two releases were not compared.

After the ``make signoff`` run, ``make signoff-<level> SIGNOFF_ARGS=--release`` ran ``signoff run --release`` on the same build, the partition first, nothing rebuilt: SIGNOFF PASS at both levels with the release bars, the same slack, 30 and 31 checks passed with the lock and record checks among them, in 8 min 32 s and 18 min 18 s at 10 cores (runs/022-lpm_level-signoff-release.txt, runs/022-lpm_top-signoff-release.txt). The release bars do not read the project's own row in signoff/pending. The drc of both notes that the kit's extra rules were not run, as a release of over 10,000 cells. After the release runs, ``make handoff`` collected both levels' views from the release databases (12 views a level, manifests in runs/022-handoff.txt, each naming commit 7851146 with a clean working tree).

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Each ran in the same ``make signoff`` on the same build; the results are the checks' own summary lines, in full in runs/022-release.rst. Sign-off's mutants check passed at both levels: partition 28 of 30 mutants killed (19 of 20 in control logic), top 30 of 30 (19 of 20); the survivors are argued equivalent, not proved, in "Sancerre-LPM status", Mutants argued equivalent.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - counter saturation (``make check-counters``)
     - the register file's bench passes, and its wrapping copy fails as it must
   * - SRAM model against the kit's models (``make check-sram-model``)
     - tb/sram_model.sv matches the kit's models, all 3 planted copies fail: PASS
   * - four-state reset, RTL and final netlists (``make check-reset-rtl``, ``make check-reset-<level>``)
     - 0 control outputs unknown at either level, RTL and final netlist: PASS
   * - scan shift, final netlists (``make check-scan-<level>``)
     - partition 8 chains of 441 flops, top 9 chains of 95 to 2131 (17,135 flops, 32 lockup latches), 0 chains differing: PASS
   * - BIST on all 18 macros, the top's and the four partitions' final netlists (``make check-bist-netlist``)
     - 3 of 3 cases pass, zero delay: PASS
   * - flat timing, 3 modes at 2 corners (``make check-flat-timing``)
     - 6 of 6 pass: setup WNS +0.205 ns (func and bist, slow), hold WNS +0.049 ns (func and shift, fast)
   * - cross-level clock arrival (``make check-clock-skew``)
     - worst partition offset +0.172 ns (slow) and +0.107 ns (fast), limit 0.300 ns: PASS
   * - partition utilization (``make check-util-lpm_level``)
     - 58.53% (16,742 cells, 376,693 um2), at least 56.0%: PASS
   * - supply electromigration (``make check-em-<level>``)
     - worst Metal1 at 31.9% (partition) and 36.0% (top) of 60% of the LEF limit at 1.25 times the peak: PASS; the partition's TopMetal1 straps at 2.7% of the derated limit (runs/022-power-lpm_level.rst)
   * - clock trunk width and spacing (``make check-clock-width-<level>``)
     - 0 misses at both levels, closest neighbour 0.420 um: PASS
   * - TopMetal2 spacing (``make check-tm2-spacing``)
     - 190 polygons, 20 pieces wider than 5 um (the taps), 0 runs over 50 um closer than 5 um: PASS
   * - supply taps on the final database and LEF (``make check-taps``)
     - 20 supply pins (ten ports on each of two pins), 0 misses: PASS
   * - corner capacitance units (``make check-spef-units``)
     - match sign-off's in 2 runs: PASS
   * - the partition's feed points (``make check-partition-feed``)
     - u_level2 lands 22 VDD and 22 VSS arrays on the partition's pins, 44 committed sources, 0 misses: PASS
   * - supply reports (``make power-report``)
     - both PASS: drop sums at 1.25 times the peak 0.738% (VDD) and 0.716% (VSS) against 2% (runs/022-power-lpm_level.rst, runs/022-power-lpm_top.rst)
   * - strict antenna deck (``make antenna-strict-<level>``)
     - partition: 0 markers in 31 rules, PASS (release 1.0: 72 marked gates on 6 nets). Top, with the partitions inside: FAIL, 20 markers in 31 rules (release 1.0: 92 marked gates on 8 nets), the two input gates of each of two top buffers on Ant.b from Metal3 to TopMetal2 (runs/022-lpm_level-antenna-strict.txt, runs/022-lpm_top-antenna-strict.txt)

The kit's extra DRC rules and the strict antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strict antenna deck ran inside ``make signoff`` (``make phys-checks``); the kit's extra DRC rules ran after the release runs on the same release GDS, one level at a time, at 9 jobs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - the kit's extra DRC rules (``make extra-drc-<level>``), one level at a time
     - partition: 862 rules and 0 markers, 18 min 40 s (runs/022-lpm_level-extra-drc.txt); top: 862 rules and 0 markers, 31 min 22 s, the partitions as black boxes (runs/022-lpm_top-extra-drc.txt)
   * - the kit's antenna deck in a strict copy (``make antenna-strict-<level>``)
     - partition: 0 markers in 31 rules (release 1.0: 72 marked gates on 6 nets); top with the partitions inside: not met, 20 markers, the two input gates of each of two buffers on Ant.b from Metal3 to TopMetal2 (release 1.0: 92 marked gates on 8 nets) (runs/022-lpm_level-antenna-strict.txt, runs/022-lpm_top-antenna-strict.txt)

The strict deck's two nets at the top run from a top buffer (sg13g2_buf_2 ``place11787`` and ``place12575``) into a partition input (``u_level3`` ``wr_addr[0]`` and ``u_level4`` ``bist_addr[5]``), at cumulative ratios near 508 and 593 against 200. Inside the partition each of those inputs reaches its diode only through Metal4: ``wr_addr[0]`` climbs from its Metal2 pin to Metal4, runs 222 um on it and comes down to ``port_diode_108`` 249 um inside. The partition's LEF gives that diode's area on the pin (``ANTENNADIFFAREA 2.0154 LAYER Metal2``), so sign-off's antenna check at the top takes the top's wire to the pin as protected from Metal2 up, and the top's repair placed no diode there; the strict deck counts the diode only from Metal4. The fix is not in release 1.1. It belongs in flow/lef_antenna.py (a diffusion given on the layer at which the pin's wiring first reaches it) or in the partition's port diodes, and needs a new ``make signoff``. signoff/pending keeps the row ``lpm_top-antenna-strict`` with these figures.

Pending list
~~~~~~~~~~~~

signoff/pending holds one row at release 1.1, under the project's own key ``lpm_top-antenna-strict``: the strict antenna deck's two nets at the top (above). No sign-off item failed. The row was in the release commit with release 1.0's figures and now carries run 022's.

Not run
~~~~~~~

* The kit's density rules (``decks.density``): the block's GDS carries filler cells and no metal fill, which is left to chip integration.
* The BIST and scan netlist simulations run with zero delay; static timing covers the timing.
* The physical checks' self-tests (``make phys-checks-self-test``) are not part of ``make signoff`` and did not run on the release build; CI runs the supply reports' self-test on every landing. The taps check's case on release 1.0's views (``make selftest-taps`` with ``TAPS_RELEASE_*``) needs copies of those views and was not run with the release.
* The top's worst setup paths were not compared with release 1.0's, and the six fewer excepted endpoints were not traced to their cells.

Known weaknesses
~~~~~~~~~~~~~~~~

These are the known weaknesses at release 1.1, as "Sancerre-LPM status" lists them.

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
* Each LEF gives a pin's gate and diffusion areas on the pin's own layer, whatever metal the level's wiring climbs before it reaches them. A partition input that reaches its diode only through Metal4 is thus taken as protected from Metal2 up by sign-off's antenna check at the top and by the top's repair; two such nets break the kit's ratio at the top (Open). Whether any input of the top's own LEF is of that kind was not checked.
* The top's taps check (``make selftest-taps``) fails on release 1.0's views only where copies of them are given (``TAPS_RELEASE_*``), since a fresh build folder holds none.
* The release commit's build/stage_times.csv gives each level's synthesis a wall time equal to the clock's epoch seconds (85f3527 halved the escape of the start time in the synthesis rule). The end times are right; main fixed the rule after the release (af59b25).
* The top's setup slack rose from +0.109 ns (release 1.0) to +0.300 ns, and its excepted endpoints fell from 4412 to 4406 and its timed endpoints from 27,048 to 27,045. The 744 partition-input diodes that the top no longer places (about 0.83 pF) may account for part of the slack; the worst paths and the six endpoints were not traced.

Release 1.0
-----------

Release 1.0 is commit 755efb3 on main. Its ``make signoff``, run from a clean clone of that commit into an empty build folder (run 018), gave the figures below and in the README. The run used 8 threads for the flow and 6 for the partition's sign-off, which ran beside the top's flow, and took 4 h 38 min of wall time on the 15-core machine with nothing else running. runs/018-release.rst is its record, and runs/018-stage-times.csv its stage times.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

``signoff run`` (signoff 1.6d) on each level's final database, as ``make signoff`` calls it: the plain run with the pending list, which is empty.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup WNS
     - hold WNS
     - checks
     - wall time
   * - ``lpm_level``
     - SIGNOFF PASS
     - +0.187 ns
     - +0.049 ns
     - 29 passed
     - 10 min 43 s
   * - ``lpm_top``
     - SIGNOFF PASS
     - +0.109 ns
     - +0.081 ns
     - 30 passed
     - 20 min 38 s

The verdict lines and every check's notes are in runs/018-lpm_level-signoff.txt and runs/018-lpm_top-signoff.txt. The top was signed off on the partition's routed views, and its drc and LVS take the partition's GDS inside it as a black box that passed in the partition's own run of the same GDS. Sign-off's drc ran the kit's main rules; its extra rules are left out at both levels, as the command's release bar leaves them out of a design of over 10,000 cells (below). Sign-off's record check held each run's figures to runs/signoff.csv within 2%.

After the ``make signoff`` run, ``make signoff-<level> SIGNOFF_ARGS=--release`` ran ``signoff run --release`` on the same build, the partition first: SIGNOFF PASS at both levels with the release bars (nothing open), the same setup and hold slack, 29 and 30 checks passed, in 10 min 41 s and 22 min 4 s (runs/018-lpm_level-signoff-release.txt, runs/018-lpm_top-signoff-release.txt).

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Each ran in the same ``make signoff`` on the same build; the results are the checks' own summary lines. Sign-off's mutants check passed at both levels: partition 28 of 30 mutants killed (19 of 20 in control logic), top 30 of 30 (19 of 20); the survivors are argued equivalent, not proved, in "Sancerre-LPM status", Mutants argued equivalent.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - counter saturation (``make check-counters``)
     - the register file's bench passes, and its wrapping copy fails as it must
   * - SRAM model against the kit's models (``make check-sram-model``)
     - sram model: tb/sram_model.sv matches the kit's models, all 3 planted copies fail, seed 1, 16 s: PASS
   * - four-state reset, RTL (``make check-reset-rtl``)
     - reset x lpm_level RTL: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 0 s: PASS; reset x lpm_top RTL: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 1 s: PASS
   * - scan shift, final netlists (``make check-scan-<level>``)
     - scan shift lpm_level: 8 chains, lengths 441 to 441, 3528 of 3528 flops on chains, 0 lockup latches, 601 shift cycles, 1280 bits compared, 0 chains differing, 16 s: PASS; scan shift lpm_top: 9 chains, lengths 95 to 2131, 17135 of 17135 flops on chains, 32 lockup latches, 2291 shift cycles, 3484 bits compared, 0 chains differing, 244 s: PASS
   * - four-state reset, final netlists (``make check-reset-<level>``)
     - reset x lpm_level final.v: 9 control outputs, 576 samples, 0 outputs unknown (0 samples), 6 s: PASS; reset x lpm_top final.v: 7 control outputs, 384 samples, 0 outputs unknown (0 samples), 23 s: PASS
   * - BIST on all 18 macros, the top's and the four partitions' final netlists (``make check-bist-netlist``)
     - bist netlist final.v: 3 of 3 cases pass, zero delay, 940 s: PASS; all 18 fail bits clear, an injected stuck bit sets its macro's bit alone, ``BIST_INVERT`` sets all 18
   * - flat timing, 3 modes at 2 corners (``make check-flat-timing``)
     - 6 of 6 pass: setup WNS +0.109 ns (func and bist, slow), hold WNS +0.049 ns (func and shift, fast)
   * - cross-level clock arrival (``make check-clock-skew``)
     - PASS clock skew slow: insertion 1.485 to 3.191 ns, skew 1.706 ns, worst partition offset +0.173 ns (limit 0.300); PASS clock skew fast: insertion 0.584 to 1.302 ns, skew 0.719 ns, worst partition offset +0.108 ns (limit 0.300)
   * - partition utilization (``make check-util-lpm_level``)
     - PASS utilization lpm_level: 58.51% (16716 cells, 376546 um2, over 643558 um2 of core less 4 macros), at least 56.0%
   * - supply electromigration (``make check-em-<level>``)
     - partition: PASS em: 204384 segments and vias at 1.25 x peak, worst Metal1 at 31.4% of 60% of the LEF limit; top: PASS em: 341781 segments and vias at 1.25 x peak, worst Metal1 at 30.5% of 60% of the LEF limit
   * - clock trunk width and spacing (``make check-clock-width-<level>``)
     - PASS clock width lpm_level: 536 trunk nets (3 without a load), 7201 trunk wires, 1910 pin stubs, 708 leaf nets, closest neighbour 0.420 um, 0 misses; PASS clock width lpm_top: 142 trunk nets (0 without a load), 2162 trunk wires, 704 pin stubs, 394 leaf nets, closest neighbour 0.420 um, 0 misses
   * - TopMetal2 spacing (``make check-tm2-spacing``)
     - PASS tm2 spacing: 180 TopMetal2 polygons, 0 pieces wider than 5 um, 0 runs over 50 um closer than 5 um
   * - supply taps (``make check-taps``)
     - PASS taps lpm_top: 20 supply pins, 0 misses
   * - corner capacitance units (``make check-spef-units``)
     - PASS the flow's corner capacitance units match sign-off's in 2 runs
   * - supply reports (``make power-report``)
     - both pass; runs/018-power-lpm_level.rst and runs/018-power-lpm_top.rst

The kit's extra DRC rules and antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, the kit's extra DRC rules and its antenna deck ran on the release GDS in the same clone (runs/018-extra-drc-and-antennas.rst).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - the kit's extra DRC rules (``make extra-drc-<level>``), each level alone on the machine
     - 862 rules and 0 markers at both levels, 46 min 23 s at the top and 24 min 38 s at the partition (runs/018-lpm_top-extra-drc.txt, runs/018-lpm_level-extra-drc.txt)
   * - the kit's antenna deck in a strict copy (``make antenna-strict-<level>``)
     - not met: 8 nets over the Ant.b ratio of 200, six in the partition (200.5 to 241.5) and two at the top (200.3 and 253.3); 92 marked gates at the top with the partition inside, 72 in the partition alone (runs/018-lpm_top-antenna-strict.txt, runs/018-lpm_level-antenna-strict.txt)
   * - the kit's antenna deck as installed, on the top's GDS
     - 0 markers in 31 rules (by hand, 24 min)

Sign-off's antenna check (check_antennas) passes every one of the eight nets. On five SRAM inputs it leaves out the macro's own metal, which the SRAM's LEF gives as a partial area on Metal2, and one net at the top lost its partition-input diode to a buffer of the ECO stage. The other two read 199.6 and 199.8 in check_antennas. The strict copy is not part of sign-off and was not in the release's bars, but a ratio over the kit's limit is a weakness of release 1.0 all the same (Known weaknesses).

Pending list
~~~~~~~~~~~~

signoff/pending was empty at release 1.0: no sign-off item and no own check failed. The strict antenna deck, which was not among the release's checks, has a row in main's list since.

Not run
~~~~~~~

* The kit's density rules (``decks.density``): the block's GDS carries filler cells and no metal fill, which is left to chip integration.
* The BIST and scan netlist simulations run with zero delay; static timing covers the timing.
* Sign-off's lock check printed N/A in the release run, since the clone's folder had no locked limits beside it. ``signoff run --only lock`` on the same configuration files in the working checkout passed at both levels, and CI runs the lock check on every landing.

Known weaknesses
~~~~~~~~~~~~~~~~

These are the known weaknesses as "Sancerre-LPM status" lists them. The first was found on the release GDS after the release run.

* Eight nets break the kit's cumulative antenna ratio of 200 in the strict reading of its deck (above): SRAM inputs of the partition's banks 0 and 2 at up to 241.5, the top's repair buffer ``load_slew13769`` at 253.3, and two nets at 200.3 and 200.5. This was found after the release run, on its GDS. A trial with twelve diodes cleared them on copies of the databases. The fix is not in release 1.0. Main's ECO stages now carry it, not yet through a ``make signoff`` ("Sancerre-LPM status", Open).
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
