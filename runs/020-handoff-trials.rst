Hand-off changes: trials before release 1.1
===========================================

Run 020 is three trials of the flow at commits a40e381 (partition) and 615406d (top), on copies of earlier builds, to
see the changed stages run before release 1.1's clean run. None of them ran sign-off, and none is
a clean-checkout run.

Top up to global route
----------------------

The top's scan, floorplan, power grid, placement, clock tree and global route stages ran by hand
at 4 threads from release 1.0's synthesized netlist, on release 1.0's partition views with antenna
figures written into its LEF by flow/lef_antenna.py. The power grid stage drew the new taps
(one pin per rail, ten ports to the die edges, TopMetal1 bridges under the VSS exits), and the
global route stage no longer placed the habitual partition-input diodes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (release 1.0)
     - run 020
   * - diodes placed before global routing
     - 744 at partition inputs, 147 at gates that partitions drive
     - 147 at gates that partitions drive
   * - antenna repair at global route
     - 68 violations, 37 diodes
     - 74 violations, 48 diodes in two rounds
   * - diodes on partition input nets after antenna repair
     - the 744 placed before, and those of antenna repair (not counted)
     - 2
   * - setup / hold after the second repair
     - +0.321 / +0.057 ns
     - +0.316 / +0.060 ns
   * - cell area after the second repair
     - 401,322 um2
     - 397,058 um2

With the partition's gate, diffusion and metal areas in its LEF, the antenna check asked for a
diode on two partition input nets. The partition's own port diodes protect the rest.

Top ECO stage on release 1.0's routed database
----------------------------------------------

The top's new ECO stage ran by hand at 8 threads on a copy of run 018's routed top, with release
1.0's partition views and the antenna figures in the partition's LEF. Slew, capacitance and setup
repair inserted 4 buffers without the two smallest buffers or the delay cells, hold repair found no
miss, and antenna_margin_diodes found 10 gate pins at or over 190 (u_root.u_sram.u_macro/A_BIST_EN
at 270.3 with the SRAM's own metal). The router ended with 0 markers, the clock-rule spacing with 0
misses, and check_antennas with 0 net and 0 pin violations. The flow's final report read setup
+0.110 ns and hold +0.072 ns, as in the routed database (run 018's final: +0.109 and +0.072 ns).

Partition ECO stage
-------------------

The partition's new ECO stage ran at 4 threads on a copy of run 019's routed partition. Its repair
gave the same 8 hold buffers (sg13g2_dlygate4sd3_1) and 26 antenna-margin diodes as run 019, and 0
router markers in each round. It was stopped in its clock-spacing rounds (14 misses left after the
second), so that release 1.1's run could start alone on the machine, and has no final figures.
