The kit's extra DRC rules and a strict antenna deck on the release GDS
======================================================================

After run 018's ``make signoff``, the kit's extra DRC rules and its antenna deck ran on the same
build (release 1.0, commit 755efb3), in the release clone. Nothing was rebuilt.

Extra DRC rules
---------------

``make extra-drc-<level>`` runs sign-off's drc with ``extra_rules = true`` in a copy of the level's
configuration, at 4 jobs. The top ran first and the partition after it, each alone on the machine.

.. list-table::
   :header-rows: 1

   * - level
     - rules
     - markers
     - wall time
     - record
   * - ``lpm_top``
     - 862
     - 0
     - 46 min 23 s
     - runs/018-lpm_top-extra-drc.txt
   * - ``lpm_level``
     - 862
     - 0
     - 24 min 38 s
     - runs/018-lpm_level-extra-drc.txt

Both runs print "ran 862 KLayout rules" and ``drc_violations=0``, and the nine report databases
of each run hold no marker. The top's run reads the partition as a black box, which its own run
covers, and neither run looks inside the kit's SRAMs (sign-off's note: "black boxes, not checked
inside ... (the kit's)"). No marker therefore lies inside a kit cell, and none was left to fix.
Memory, sampled twice during the top's run, stayed under 7 GB, against about 40 GB and 5 h 9 min
for the drc of run 013's top.

Antenna deck
------------

Sign-off's antenna check is OpenROAD's check_antennas, and its drc leaves antennas aside. The
kit's antenna deck counts any source or drain diffusion on a net as protection, even where only a
higher metal joins it to the gate. ``make antenna-strict-<level>`` runs a copy of the deck, made
at run time with three lines changed, that counts such a diffusion only on the layers at and above
the one that reaches it. It ran on the top's GDS (partition inside) and on the partition's alone.

.. code-block:: text

   lpm_top    Ant.b_Metal2: 2, Ant.b_Metal3: 2, Ant.b_Metal4 to Ant.b_TopMetal2: 22 each; 92 markers
   lpm_level  Ant.b_Metal4 to Ant.b_TopMetal2: 18 each; 72 markers

A marker is one transistor gate, and a gate over the limit is marked again on every layer above,
since Ant.b is cumulative (its limit is 200). The 22 gates at the top are the partition's 18,
reported once in the partition's cell with the same ratios as in the partition alone, and 4 in
the top's own logic. They lie on eight nets. Each net was traced from the marker's gate through
the GDS with KLayout's net extraction, and its wire matched to the routed database.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - gates marked
     - deck's ratio
     - check_antennas
     - cause
   * - ``lpm_level``
     - net6683
     - SRAM ``A_BIST_ADDR[7]``, banks 0 and 2
     - 240.7, 241.5 (Metal4)
     - 179.0, 179.8
     - SRAM pin
   * - ``lpm_level``
     - net6681
     - SRAM ``A_BIST_ADDR[0]``, banks 0 and 2
     - 222.6, 233.1
     - 173.1, 183.6
     - SRAM pin
   * - ``lpm_level``
     - net6634
     - SRAM ``A_BIST_ADDR[6]``, banks 0 and 2
     - 229.8, 230.9
     - 175.4, 176.5
     - SRAM pin
   * - ``lpm_level``
     - net6647
     - SRAM ``A_BIST_ADDR[3]``, bank 0
     - 206.6
     - 190.2
     - SRAM pin
   * - ``lpm_level``
     - net5874
     - SRAM ``A_DIN[22]``, bank 2
     - 200.5
     - 190.3
     - SRAM pin
   * - ``lpm_level``
     - _00470_
     - ``_06453_/B1`` (sg13g2_a22oi_1)
     - 200.5
     - 199.8
     - at the limit
   * - ``lpm_top``
     - net13761
     - ``load_slew13769/A`` (sg13g2_buf_1)
     - 252.6 (Metal2), 253.3
     - 29.7
     - diode cut off
   * - ``lpm_top``
     - net11653
     - ``branch_buffer13591/A`` (sg13g2_buf_2)
     - 200.3
     - 199.6
     - at the limit

The check_antennas column is OpenROAD's cumulative ratio on the same layer for the same pin
(``check_antennas -net NAME -verbose`` on the final database).

SRAM pin. The SRAM's LEF gives each input's metal inside the macro as a partial area on Metal2
(``ANTENNAPARTIALMETALAREA 10.9525 LAYER Metal2`` for ``A_ADDR[6]``, against a gate area of
0.20085 um2), and check_antennas leaves it out: on net6683 it reads 2.44 on Metal2 where the deck,
which sees the macro's own wire, reads 63.3. That is about 55 to 60 points of ratio. The rest is
the partition's own wire. The BIST address and data nets run on Metal4 for about 350 um up the
channel between banks 2 and 0 (for example x = 397 um from y = 200 to 547 um), and their driver is
joined through a Metal5 jumper, so the Metal4 piece and the SRAM's gates have no diffusion until
Metal5 is made. The SRAM alone has no marker: a run of the same deck on the kit's GDS of
RM_IHPSG13_1P_512x64_c2_bm_bist, with the limit lowered to 20 to show these gates, reads 62 or less
on them and nothing on Metal4.

Diode cut off. The top puts a diode beside every partition input (``partition_diode_N``), since
the partition's abstract carries no antenna areas. The top's ECO stage then buffered the net of
``u_level2/scan_en`` and left ``partition_diode_99`` alone on the new buffer's output
(``load_slew13769/X``), so the partition pin lost its diode, and the new buffer's input gate sits
on the top's wire and the partition's wire inside, which the top's check cannot see. Four more
partition diodes are on nets without a partition pin in the same way (``partition_diode_284``,
``_470``, ``_471`` and ``_657``), with no marker. "Sancerre-LPM status" already lists that the ECO
stage's repair counts diodes as fanout.

At the limit. Two nets read 200.3 and 200.5 in the deck and 199.6 and 199.8 in check_antennas.

The kit's deck as installed, run by hand on the top's GDS (``klayout -b -r`` on the kit's antenna.drc, 24 min), found 0 markers in its 31 rules, since every one of these nets has a driver's diffusion somewhere on it.

Repairs
-------

A first trial, on copies of the release databases outside the build, put one sg13g2_antennanp
beside each marked load: ten at the partition (beside the SRAM pins, one row outside the
keep-out, and beside ``_06453_``) and two at the top. It legalized them with every other cell
locked, removed the wires of the six and two nets, and routed them again with the ECO stage's
procedures (flow/eco_route.tcl), in 7 minutes at the partition. The router left 0 markers and
check_antennas 0 violations at both levels, and the strict deck found 0 markers in 31 rules on
the partition's new GDS and on the top's new GDS with the new partition inside.

The flow's ECO stages now do this by rule rather than by list. At both levels, after the stage's
route, ``antenna_margin_diodes`` reads check_antennas' verbose report, adds to each macro pin the
macro's own metal from its LEF, and puts a diode beside every gate pin at 190 or more (5% under
the limit), then routes those nets again. At the top, after timing repair, each partition-input
diode that repair left on a net without a partition pin goes back to the nearest partition
input's net, and a buffer left without a load is removed. These lines of the two ECO scripts ran
on copies of the release's final databases (the stages' timing repair was not run again), the top's
with the repaired partition's GDS inside for the strict deck:

.. list-table::
   :header-rows: 1

   * - level
     - diodes added
     - other edits
     - router markers, clock-rule misses, check_antennas
     - strict deck
   * - ``lpm_level``
     - 26: 9 standard-cell pins at 190 to 199.8, 17 SRAM pins at 191 to 271
     - none
     - 0, 0, 0
     - 0 markers in 31 rules
   * - ``lpm_top``
     - 10: 9 standard-cell pins at 190 to 199.6, the root SRAM's ``A_BIST_EN`` at 270
     - 5 partition diodes back on their pins, ``load_slew13769`` removed
     - 0, 0, 0
     - 0 markers in 31 rules, the new partition inside

The estimate over-reads the deck on some SRAM pins (271 on ``A_BIST_EN``, which the deck did not
mark), so it places a few more diodes than the deck asks for. The partition's Liberty views change
with any new wire (its LEF did not), so a ``make signoff`` with these stages reruns the top from
scan insertion. That run has not been made. The partition's repaired database read setup
+0.119 ns and hold +0.049 ns in the flow's own final report (release: +0.137 and +0.049 ns);
sign-off did not run on it, and the top's was not timed.

The judging line of ``make antenna-strict-<level>`` was run alone on three reports: on the
release's top report it printed "FAIL antenna strict lpm_top: 92 markers in 31 rules" and exited
1, on the first trial's partition report "PASS antenna strict lpm_level: 0 markers in 31 rules",
and on a missing report it stopped with KLayout's "Unable to open file" and exited 1. The first
run of the target itself had passed the report's path relative to the build folder, and the deck,
which reads it from the input's folder, could not write it but exited 0; the count then failed on
the missing file, and the paths are now absolute.
