Sancerre-LPM design review
==========================

The plan was reviewed against the statement of work by working concrete cases through it. Each finding below was shown with a failing case and has been resolved in "Sancerre-LPM specification" and "Sancerre-LPM interface". A cover marked planned does not exist yet. Bench runs are named by their plusargs in the top testbench (``lpm_top_tb``) or the partition testbench (``lpm_level_tb``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - cover
   * - DR-1
     - root[*s*] has a single-bit error and a lookup reads it just before the commit's bubble. Its scrub writes the old word back after the commit, so the root points again at the freed arrays while the fence table holds the new version.
     - high
     - A write to an address cancels every pending scrub of that address, queued or still in P2 or P3, at the root and in the partitions. A root scrub whose version is not current is dropped.
     - ``lpm_top_tb +test=rebuild``, ``lpm_level_tb +test=scrub``
   * - DR-2
     - Two rewrites of one level-3 address under a hot bank merge into one window entry, which returns one credit for two. The commit waits for credits that never come and ``host_ready`` stays low.
     - high
     - Every accepted write returns one credit, a merged one at once, so ``wr_credit`` counts 0 to 2. No write merges into an entry that retires in the same cycle. The scrub entry takes no credit.
     - ``lpm_level_tb +test=window``, ``lpm_top_tb +test=rebuild``
   * - DR-3
     - New next-hop entries are written just before a commit. The commit takes the root stage's first bubble while the last entry still waits for a bubble at the next-hop stage, and lookups on the new tree read the unwritten entry.
     - medium
     - A commit waits until every earlier node and next-hop write has been performed.
     - ``lpm_top_tb +test=rebuild``
   * - DR-4
     - A lookup on the old tree sends a fence request that reaches the fence table in the commit cycle. The stored version still matches, so the new tree is fenced as it is committed.
     - medium
     - A request in the commit cycle of its subtree is compared with the version being written, and the commit wins.
     - ``lpm_top_tb +test=rebuild``
   * - DR-5
     - 32 level-2 arrays serve 256 subtrees, so most root words have no child array. A lookup to such a subtree follows another subtree's array and returns its next hop or raises a false fence.
     - medium
     - The root word has a child-valid flag, and a clear flag ends the walk at the root stage.
     - ``lpm_top_tb +test=lookups``
   * - DR-6
     - A planted error read by back-to-back lookups gives one correction per core cycle, at up to five stages at once. Counters in the APB domain, fed through a handshake, count a fraction of them.
     - medium
     - The counters live in the core domain, add up to five events a cycle and saturate. APB reads the value of the cycle in which the access is performed.
     - ``lpm_top_tb +test=errors``
   * - DR-7
     - With ``ENABLE`` in the APB domain, a core reset alone leaves it set, and ``lkp_ready`` rises on an invalid image. An APB reset alone clears the APB copies of the settings while the core keeps the old ones.
     - medium
     - Every setting and counter lives in the core domain under the core reset. The APB domain holds only the bus interface and the crossing, and sees the core reset through a synchronizer.
     - ``lpm_top_tb +test=resets``, crossings check of ``signoff run signoff/lpm_top.toml`` (planned)
   * - DR-8
     - BIST started during back-to-back lookups switches the macros under lookups in flight and accesses them next to a change of ``A_BIST_EN``. After BIST the all-zero words decode as valid, and lookups return next-hop word 0.
     - medium
     - BIST start drops both ready signals and drains the pipeline, credits and scrubs. ``A_MEN`` is low in the cycle before, of and after each change of ``A_BIST_EN``. The end of BIST clears ``ENABLE``, the fence table and the walker.
     - ``lpm_top_tb +test=bist``, assertions in ``sram_256x64``, ``sram_512x32`` and ``level_bank``
   * - DR-9
     - At the slow corner the 512x32 macro's derated 6.74 ns access, an output buffer, the 3.75 ns output budget and 0.25 ns of uncertainty add to about 10.9 ns against 8.695 ns.
     - medium
     - The next-hop word is captured beside the macro and again in the ``res_`` register at the east edge, which adds one cycle.
     - slack and sdc checks of ``signoff run signoff/lpm_top.toml``, ``func`` and ``bist`` at the slow corner (planned)
   * - DR-10
     - The locked ``cells`` is twice the estimate and the size check allows 1.5 times that, so a partition of 48,000 cells would pass but could not be placed in the outline.
     - medium
     - None to the lock, since synthesis settings alone move the count by half. The size is held by setting W at the first synthesis, by the utilization target and by the outline fixed at RTL freeze.
     - first synthesis cell count per level (run 007 in runs/), size check of ``signoff run`` on both levels (planned)

The rebuild messages and the pipelines are also model-checked. The cases that the models cover and their counterexamples are given in "Sancerre-LPM protocol models".

Second review
-------------

A second review of the plan worked four further cases. Each was settled in "Sancerre-LPM interface".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - outcome
     - cover
   * - SR-1
     - A node word goes uncorrectable and its subtree is fenced. Software sees ``CNT_FENCES`` rise but cannot tell which of the 256 subtrees to rebuild.
     - medium
     - Fixed. The ``FENCE0`` to ``FENCE7`` and ``ROOT_ERROR0`` to ``ROOT_ERROR7`` registers show each subtree's fence bit and root error flag, and a commit to the subtree clears both.
     - ``lpm_top_tb +test=errors``
   * - SR-2
     - A commit frees a next-hop entry and the host reuses it at once. A lookup that read the old root word just before the commit reads the new entry about 25 cycles later.
     - high
     - Fixed. The 32-cycle hold after each commit's root write covers next-hop writes as well, and it exceeds the 25 cycles from root read to next-hop read.
     - ``lpm_top_tb +test=rebuild``
   * - SR-3
     - After a reset the host reloads an image whose subtrees carry versions other than 0. The fence table still holds version 0, so every fence request is ignored and every root scrub is dropped.
     - high
     - Fixed. Every root write is a commit and sets its subtree's version in the fence table.
     - ``lpm_top_tb +test=rebuild``, reload with versions other than 0
   * - SR-4
     - BIST is requested between the data beats of a host burst. After BIST the walker takes the next data beat for a header and writes the rest of the burst to the wrong table.
     - high
     - Fixed. BIST waits until a started burst completes, and the host must complete every burst it starts.
     - ``lpm_top_tb +test=bist``

Fence table request register
----------------------------

The fence table's second request register (after RTL freeze, for the top's setup timing) was reviewed afresh against the statement of work, the interface and specification sections on fences, the protocol models' result on fence timing and the table's RTL. The review compared the new table with the old one behind one more register over 1,000,000 random cycles, with commits at any spacing, colliding subtrees and resets, and found them equal. It worked requests before, in and after a commit, root rewrites that keep the version, four requests in one cycle, versions modulo 4 against the hold, ``clear`` and resets, and APB reads, without a fault. Its four findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - outcome
     - cover
   * - FR-1
     - The table reads the version one cycle before it acts, with two bypasses for a commit in either cycle. Without the first, a request for version 1 read while a commit to version 2 is performed would fence the new tree. The pipeline model took the request at the exit of level 5 and did not contain these stages.
     - medium
     - Fixed in the pipeline model, whose stages F1 and F2 now stand for the table's two request registers, with F1 reading the version after a commit of its cycle and F2 letting a commit of its cycle win. It passes with 1,816,055 states. Two planted faults, F1 missing the commit and F2 letting the set win, each fail its fence invariant ("Sancerre-LPM protocol models").
     - ``make model``, planted ``FENCE_READ_MISSES_COMMIT`` and ``FENCE_SET_WINS_OVER_COMMIT``
   * - FR-2
     - The interface did not say which later lookups a fence applies to, and the change moved that boundary by one cycle: a lookup accepted 5\ *k* cycles after the one that met the error at level *k* now walks, where it took the default route before. The bench accepts either result there.
     - medium
     - Fixed in "Sancerre-LPM interface", Fences: lookups accepted from *c*\ +1 to *c*\ +5\ *k* walk, and those from *c*\ +5\ *k*\ +1 take the default route.
     - planned: bench cases at *c*\ +5\ *k* and *c*\ +5\ *k*\ +1 for levels 2 and 5
   * - FR-3
     - ``CNT_FENCES`` is counted 5 cycles after the lookup meets the node, where the interface said one or two.
     - low
     - Fixed in "Sancerre-LPM interface", APB registers and Fences: a fence is counted 2 cycles after the table acts.
     - ``lpm_top_tb +test=errors`` (counter values, not cycles)
   * - FR-4
     - A request for the current version that the table acts on in the cycle of a root rewrite keeping that version is counted, although the fence bit reads set before and after. This predates the change.
     - low
     - Documented in "Sancerre-LPM interface", Fences, as intended: the rewrite clears the bit and the request sets it again in the same cycle.
     - none

Release 1.0 hand-off
--------------------

Release 1.0's hand-off views and sign-off records were read as chip integration would use them. Each of HR-1 to HR-5 was changed at its cause in release 1.1, and none changes the RTL. HR-6 was found on release 1.1's GDS and is open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - outcome
     - cover
   * - HR-1
     - The strict copy of the kit's antenna deck marks eight nets over the cumulative ratio of 200 on the release GDS, at up to 253.3, where check_antennas passes them: SRAM inputs whose metal inside the macro it leaves out, a partition-input diode that the top's timing repair left behind a buffer, and two nets at the limit.
     - high
     - Fixed in the partition: its GDS has no marker in release 1.1 (run 022). The ECO stages put a diode beside every gate pin within 5% of the limit, with a macro pin's own LEF metal added. At the top two nets remain (HR-6).
     - ``make antenna-strict-<level>`` in ``make phys-checks``
   * - HR-2
     - Neither LEF has antenna figures on its pins, so the top's antenna check cannot judge its wires into the partitions, and the chip's router has no figures for the top's own pins. The top placed a diode beside every partition input by habit (744 in release 1.0).
     - medium
     - Fixed. ``make views-<level>`` writes each pin's gate, diffusion and per-layer metal and cut areas from the final database (flow/lef_antenna.py, "Sancerre-LPM integration notes", Antenna figures). The top's antenna repair now places a diode at a partition input only where its check asks for one.
     - ``flow/lef_antenna.py --check``, ``make selftest-lef-antenna``
   * - HR-3
     - The top's 20 taps are pins of their own, none touches the die edge, the VSS taps lie behind the VDD ring side on TopMetal2, and the LEF obstructs TopMetal2 over the whole outline, so no chip wire can reach a tap.
     - high
     - Fixed. One pin per rail with ten ports, each tap drawn to its die edge, the VSS taps through gaps in the VDD ring side with TopMetal1 bridges under them, and the LEF's TopMetal2 obstruction open over every tap.
     - ``make check-taps`` on the final database and LEF, ``make selftest-taps`` (fails on release 1.0's views)
   * - HR-4
     - The partition's sign-off feeds its TopMetal1 pins as ideal supplies and the top's IR solution stops at them, so neither level's drop holds the TopMetal1 straps and no electromigration figure judges their current.
     - medium
     - Fixed. The partition's sign-off is fed at the top's TopVia2 landings on its pins, 22 points per rail, so its drop and current files hold the straps.
     - ``make check-partition-feed``, ``make check-em-lpm_level``, supply reports
   * - HR-5
     - The partition's ECO stage let repair_design pick the two smallest buffers for nets whose wire it cannot see (EST-0027), which the top's stage no longer allowed.
     - low
     - Fixed. Both stages leave the two smallest buffers and the delay cells out of slew, capacitance and setup repair, and give the delay cells back to hold repair.
     - flow report of each ECO stage, sign-off timing
   * - HR-6
     - Found on release 1.1's top GDS by the strict antenna deck (run 022): two nets from a top buffer into a partition input, at ratios near 508 and 593 against 200. Inside the partition each input climbs from its Metal2 pin to Metal4 and reaches its diode only there, but the partition's LEF gives the diode's area on the pin's layer, so the top's antenna check and repair take the top's wire as protected from Metal2 up.
     - medium
     - Open, narrowed. aaf44b8 writes each pin's figures from what the partition's wiring joins to the pin layer by layer: a diffusion only where it is joined on the pin's layer or below, the gate area joined on the first layer that joins a gate, and per layer only the joined metal ("Sancerre-LPM integration notes", Antenna figures). The ECO stages' antenna margin adds the partitions' joined metal for every gate on a partition's net. In run 025 (make signoff from a clean clone of aaf44b8, SIGNOFF PASS at both levels) the strict deck marks one cell, 8 markers at 200.66 against 200: a top buffer on a net into a partition pin whose gate the partition joins only above the pin's layer, so that check_antennas divides the top's metal by a gate not yet joined (runs/025-antenna-layers.rst). A second rule that states such a gate as 0 (run 026, a top-only trial) left 20 markers on two cells and one net over check_antennas' limit, and was taken out. signoff/pending, row ``lpm_top-antenna-strict``.
     - ``make antenna-strict-lpm_top``

BIST mode change
----------------

Two findings around the change of ``A_BIST_EN`` after release 1.1. BM-1 was shown by a bench case and BM-2 by reading the constraints. Both are fixed at their cause.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - outcome
     - cover
   * - BM-1
     - A core reset during BIST, while the root table or the next-hop table is under test, drops ``A_BIST_EN`` in mid-cycle after a BIST access. The guard assertion in ``sram_256x64`` or ``sram_512x32`` fired at the next ``clk`` edge and stopped the simulation, although the specification allows the reset and gives the macros' contents as undefined afterwards.
     - medium
     - Fixed. Both wrappers check the rule with the core reset as exemption, as ``level_bank`` does, and keep it in force outside reset. ``bist_reset`` failed before the change and passes after it, in run 023's sign-off among the top bench's nine runs. The rule's own bench stops a mode change next to an access with ``rst_n`` high in all three modules, and passes a core reset in mid-cycle.
     - ``lpm_top_tb +test=bist_reset``, ``make check-sram-guard``
   * - BM-2
     - Each mode's constraints held the BIST select registers' outputs by case analysis, which removed every path that they launch: ``bist_en_reg`` to the partitions' ``bist_en`` and to the top stages' registers and guards, and inside the partition ``bist_en_q_reg`` to ``bist_en_qq_reg`` and the functional hold. A setup or hold miss on one of them would move ``A_BIST_EN`` by a cycle next to a BIST or functional access.
     - medium
     - Fixed. The constraints of every mode at both levels and the flat timing check hold the mode at the macros' ``A_BIST_EN`` pins, and the registers' paths are timed setup and hold in every mode and corner. Run 023: SIGNOFF PASS at both levels (timed endpoints 25,374 in the partition, 27,191 at the top, against 24,858 and 27,045 in run 022); read flat, the registers' paths have at least +0.583 ns of setup at the slow corner and +0.251 ns of hold at the fast (runs/023-bist-mode.rst).
     - sign-off timing at both levels, ``make check-flat-timing``
