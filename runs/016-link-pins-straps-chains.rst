Lookup link pins, clock cells beside the straps, and rebuffer chains
===================================================================

Run 015 left the partition's detailed route at 80 markers after 4 h 45 min, and both of the top's
trials on the partition's abstract read -0.8 to -0.9 ns at global route on one host input. This
run finds the cause of each, takes the partition through make from synthesis on commit e516fee,
and tries the top again on the new partition's placement abstract.

Partition route markers
-----------------------

All 80 markers of run 015 lay within 60 um of the partition's clock root (``clkbuf_0_clk``, an
sg13g2_buf_8 at 790, 374 um), on Metal2 between the root net, the window's gated clock subtrees
and signal nets, 9 of them against VSS. The root stood 4 um east of the VSS strap at 782 to 786 um.
Each TopMetal1 strap brings a via stack down to the Metal1 rail of every row, and the stack's
Metal2 to Metal4 pads fill the strap's 4 um width, so a cell under or beside a strap can be
reached from one side only. Run 014's root stood 19 um from either strap and its route ended at
one marker.

Every cell with a pin on a double-rule clock net (1,244 cells) is now held FIRM after the tree,
and the 398 that stood within 1 um of a strap were first moved to the nearest free place beside
it, in their row or the two rows on either side. The legaliser then moves only the other cells.

Top host input detour
---------------------

The host input that failed (``host_data[42]``, then ``[41]``) left its pin at the north end of
the centre channel, ran west through the north margin and down the west margin to the band, about
3 mm, and repair buffered the detour with sg13g2_buf_16 cells (one wire of 0.44 pF). The centre
channel was full. Crossing it at y = 1450 um in the second trial of run 015 were 49 nets on Metal2
and 57 on Metal4, about 60 of them lookup link bits between ``u_level2`` and ``u_level3``
(``chain_key`` 16, ``chain_tag`` 16, ``chain_best`` 8 and others). The partition's ``in_`` and
``out_`` pins had been placed freely, so each link bit ran up or down the channel between its
pins, by 5 to 104 um (39 um at the median, ``make check-lpm_level`` on run 015's database), at
the same height as the host bus. The host bus itself stood on Metal2, 68 of its 69 pins one track
apart.

Each ``in_`` bit now stands at exactly the height of its ``out_`` bit, on Metal3 every second
track, in a 62 um group at the band's centre. The floorplan check holds it:

.. code-block:: text

   ok    75 lookup bits with in_ and out_ at one height         (run 016)
   MISS  in_key[0] and out_key[0] stand 48.72 um apart in height  (run 015's database, 75 misses)

The top's 69 north pins take every track of the centre channel outside the clock pin's strip,
alternately on Metal2 and Metal4. With the north pins alone changed, on run 015's partition
abstract, ``host_data[41]`` still took the margin route and global route read -0.686 ns after
repair. With the matched link pins as well it read +0.317 ns.

Rebuffer chains
---------------

The first global route of the new partition read -0.100 ns after repair. The path from
``p3[67]_reg`` to ``out_array[0]_reg`` passed 17 sg13g2_buf_1 cells (``rebuffer7028`` to
``rebuffer7044``) in series within 15 um of each other, each driving only the next, about 2 ns in
all. The tree stage's setup repair had built the chain (its log: 71 buffers inserted, WNS
+0.023 ns, one endpoint left) and hold repair then added 362 buffers. A new procedure,
``repair_setup``, runs the same repair and then removes every chain of three or more series
rebuffer cells and repairs once more without buffering. At the tree stage it removed 20 cells and
the stage's slack went from -0.089 to +0.103 ns. At global route it found no chain. The path that
then limits global route (-0.098 ns, ``p3[67]_reg`` to ``out_best[1]_reg``) has two sg13g2_o21ai_1
cells driving 61 and 79 fF with 0.94 and 1.20 ns slews, which repair at global route does not
upsize (the cell has one size) or buffer. That is left to the ECO stage.

ECO stage
---------

Extracted after routing, the partition read -0.234 ns (hold -0.025 ns). The ECO stage's repair
touched 160 nets and read +0.110 ns when it ended, but the final database, routed again (0
markers after two rounds) and extracted, read -0.247 ns on ``p3[67]_reg`` to ``out_best[1]_reg``
(hold +0.036 ns). The repair's own figure was wrong. It swaps pins and inserts buffers, and each
such edit leaves the nets concerned without parasitics, which the tool reports once
(EST-0027: no estimated parasitics, using wire load models). The path's first sg13g2_o21ai_1
drove 84 fF at 1.28 ns once routed, and 566 pins of the database stood over 1 ns.

A transition limit of the flow's own (1.0 ns) in the ECO stage's repair, with setup repair held to
resizing, was tried next (commit 8055bb0). repair_design found 346 slew violations and inserted
203 buffers in 201 nets, 1,239 nets were routed again, the first detailed route stalled at 75
markers on Metal2 between the rerouted nets and the held clock trunks, and two later rounds left 3.
The final database read -0.722 ns (tns -3.17 ns). The new buffers were sg13g2_buf_1 repeaters
along the weak drivers' wires (``wire8916`` behind the same sg13g2_o21ai_1, which still drove
82 fF at 1.23 ns), so the limit was taken out again (b35f5a8). A weak driver on a long net needs a
strong buffer beside its output, and the flow's repair before routing needs a tighter transition
target, so that the ECO stage is left with few such nets.

.. image:: lpm_level-run016.png

Results
-------

.. list-table:: partition
   :header-rows: 1

   * - stage
     - run 015, 3bf2c68
     - run 016, e516fee
   * - tree, WNS
     - +0.125 ns
     - +0.103 ns
   * - global route after repair, WNS and hold
     - +0.121 ns, +0.143 ns
     - -0.098 ns, +0.147 ns
   * - cell area at global route
     - 374,140 um2
     - 375,693 um2
   * - detailed route, 14 passes at 8 threads
     - 80 markers, 4 h 45 min (with other runs beside it)
     - 4 markers, 1 h 50 min
   * - ECO stage, final database extracted, WNS and hold
     - not reached
     - -0.247 ns, +0.036 ns, 0 router markers (e516fee); -0.722 ns, +0.041 ns, 3 markers with the 1.0 ns limit (8055bb0)

.. list-table:: detailed route markers by pass, partition
   :header-rows: 1

   * - pass
     - run 014
     - run 015
     - run 016
   * - 0
     - 17,359
     - 17,873
     - 17,806
   * - 5
     - 159
     - 195
     - 106
   * - 8
     - 37
     - 142
     - 14
   * - 13
     - 1
     - 80
     - 4

.. list-table:: top, trials on the partition's placement abstract (4 threads)
   :header-rows: 1

   * - stage
     - run 015 trial 2
     - run 016, north pins only
     - run 016, north and link pins
   * - global route after repair, WNS
     - -0.876 ns
     - -0.686 ns
     - +0.317 ns
   * - hold
     - +0.055 ns
     - +0.065 ns
     - +0.016 ns
   * - detailed route, 10 passes
     - 2 markers, 1 h 14 min
     - not run
     - 0 markers after 8 passes, 1 h 22 min

The top's third trial ran the flow of f00fd7c with the floorplans of e516fee, so its tree and
global-route repair did not yet remove rebuffer chains.

Not adopted
-----------

The ECO stage holds untouched clock-rule nets as special wiring, and the router keeps only the
technology's spacing from them. Drawing each held stripe wider by the rule's extra spacing
(0.21 um on each long side) was tried on run 014's routed partition at 3 threads. The first
detailed route took 80 minutes and ended at 22 markers (3 without the widening), all Metal2
spacing and shorts between signal nets and the widened clock stripes across the band, so the
clock-trunk spacing misses of the ECO stage stay open.

Not run
-------

Sign-off has not run on run 016's partition. ``make signoff`` was started at b35f5a8 after the
ECO stage was taken back, to rebuild the partition's final database, run its sign-off beside the
top's flow on its routed views, and go on to the top's sign-off and the project's own checks. The
same ECO stage gave -0.247 ns at e516fee, so its partition is not expected to pass setup.

