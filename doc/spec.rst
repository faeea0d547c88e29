Sancerre-LPM specification
==========================

Sancerre-LPM is the IPv4 longest-prefix-match engine of a carrier access router, built in IHP SG13G2 for a core clock of 115 MHz. It accepts one lookup per cycle (a 32-bit destination and a 16-bit tag) and returns the 32-bit next-hop entry of the longest matching prefix 30 cycles later. The engine is one hardened top level, ``lpm_top``, which holds four placements of one hardened trie-level partition, ``lpm_level`` (instances ``u_level2`` to ``u_level5``). The top contains the root table, the next-hop table, the fence table, the walker that writes the image, the APB registers and the memory BIST controller. Each partition contains four node banks and the logic that reads, checks and rewrites them. There are 18 SRAM macros in all.

What is seen at the ports and registers is specified in "Sancerre-LPM interface". This specification gives the design behind it and does not repeat its tables.

Trie
----

A lookup walks a five-level multibit trie with strides of 8, 6, 6, 6 and 6 bits. The first level is read at the top and each later level in its own partition. The index that the walk selects then reads the next-hop table at the top.

.. list-table::
   :header-rows: 1

   * - level
     - destination bits
     - table
     - macros
   * - 1 (root)
     - 31:24
     - 256 root words, one per subtree
     - one RM_IHPSG13_1P_256x64_c2_bm_bist at the top
   * - 2 to 5
     - 23:18, 17:12, 11:6, 5:0
     - 2048 node words per level, as 32 child arrays of 64 words
     - four RM_IHPSG13_1P_512x64_c2_bm_bist in each partition
   * - next hop
     -
     - 512 entries of 32 bits
     - one RM_IHPSG13_1P_512x32_c2_bm_bist at the top

The eight top bits of the destination select the subtree. Its root word carries a child-valid flag, the child-array index at level 2, the subtree's default next-hop index and the subtree's 2-bit version. Prefixes are expanded within each stride, so each level resolves its six bits with one read. The lookup carries the best next-hop index found so far, the default index, the subtree number and the version of the root word. A walk ends at the first word that has no child, and the lookup then passes through the remaining levels without a read. Uncorrectable words, version mismatches and fenced subtrees end the walk with a default route. The exact walk, with its results in each case, is given in "Sancerre-LPM interface, Lookups".

A node address is the child-array index followed by the level's six destination bits. The low two bits of the address select one of the four banks and the upper nine bits the row. A child array is thus spread over all four banks, and a lookup reads one bank per level.

Root and node words are (64,57) SEC-DED codewords as defined in "Sancerre-LPM interface, SEC-DED code". The walker encodes the words it writes, and the root stage and each partition decode the words they read. The modules ``secded_encode`` and ``secded_decode`` serve both levels. Next-hop entries carry no check bits.

Pipelines
---------

The lookup pipeline does not stall. A slot that holds no lookup (a bubble) moves down the pipeline like any other, and ``lkp_ready`` is the only flow control. There is a register at each stage boundary, and each SRAM read is captured in a read-data register placed at the pins of the macro that was read.

Partition pipeline
~~~~~~~~~~~~~~~~~~

A lookup presented on ``in_`` in cycle *t* leaves on ``out_`` in cycle *t* + 5. The specification's limit is six cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - P0
     - *t* + 1
     - input register at the west edge. The window's merge and retire arbitration looks at this lookup's bank.
   * - P1
     - *t* + 2
     - register holding the SRAM address, enables and write data, after bank decode and arbitration between the lookup, a window entry and the scrub entry
   * - P2
     - *t* + 3
     - SRAM access, captured in the read-data register of the bank that was read
   * - P3
     - *t* + 4
     - bank mux, syndrome, correction, version compare, child and next-hop select, scrub and fence decisions
   * - P4
     - *t* + 5
     - output register at the east edge, which drives ``out_``, ``fence_`` and ``stat_``

P3 holds the most logic and is the critical stage. P2 has less slack but is set by the macro's access time and a short wire (see `P2 budget`_).

Top pipeline
~~~~~~~~~~~~

A lookup accepted in cycle *c* is held in the stages below in the cycles given.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - place
   * - I0 lookup input register
     - *c* + 1
     - west edge
   * - R1 root address and write arbitration, fence bit and version read
     - *c* + 2
     - root table, west end of the band
   * - root SRAM access
     - *c* + 3
     -
   * - root read-data register, decode, checks of the fence bit read in R1 and of child-valid
     - *c* + 4
     - at the root macro's pins
   * - root output register, driving ``u_level2`` ``in_``
     - *c* + 5
     -
   * - ``in_`` of level *k* (2 to 5)
     - *c* + 5(*k* - 1)
     - partitions
   * - ``out_`` of ``u_level5``
     - *c* + 25
     - west side of ``u_level5``
   * - result-bus register
     - *c* + 26
     - band centre
   * - N1 next-hop address and write arbitration
     - *c* + 27
     - next-hop table, east end of the band
   * - next-hop SRAM access
     - *c* + 28
     -
   * - next-hop read-data register
     - *c* + 29
     - at the next-hop macro's pins
   * - ``res_`` output register
     - *c* + 30
     - east edge

The root stage has the partition's structure, with I0 in the place of P0. The root SRAM is read in cycle *c* + 3 and the next-hop SRAM in cycle *c* + 28, 25 cycles later. This distance sets the commit hold (see `Commit hold`_). The next-hop word is registered twice, first beside the macro and then at the east edge, because the macro's access time and the result's output budget cannot share one cycle (see `Port budgets`_).

The result bus carries the valid bit, the 9-bit result index and the 16-bit tag from ``u_level5`` to the next-hop stage.

Image updates
-------------

The host streams the image from its shadow copy in bursts, each a header beat and its data beats, as given in "Sancerre-LPM interface, Host stream". The walker parses the stream, encodes the check bits, XORs the error-injection mask into the next encoded words while ``INJECT_COUNT`` is not zero, and sends each write to its table. Node writes are broadcast on the registered ``wr_`` bus to all four partitions, and each partition takes the writes whose level equals its ``level_id``. Next-hop writes wait in a queue at the next-hop table. Every root write is a commit.

Lookups read the tables in nearly every cycle, and writes must fit around them. A partition writes a node into a bank in a cycle in which the lookup does not read that bank. The root and next-hop tables are read by every lookup, so their writes and the root scrub take bubbles. The top inserts a bubble when a write or the root scrub waits at the root or next-hop stage, or when a level holds outstanding credits and has returned none for 8 cycles, and it inserts at most one bubble in any eight cycles.

Ordering rules
~~~~~~~~~~~~~~

A rebuild writes a complete new copy of a subtree, with version *v* + 1, into child arrays and next-hop indexes that nothing live points to, and then commits the new root word. Five rules keep a lookup from mixing the old and new trees. Their binding wording is in "Sancerre-LPM interface, Host stream" and "Ordering window".

#. Each partition holds accepted node writes in an ordering window of W entries until a bank slot is free. A write to an address already in the window replaces that entry's data, except when that entry is written to its bank in the same cycle. The write then takes a new entry, because merging into a retiring entry would lose its data.
#. An entry is written to its bank in a cycle in which the lookup about to read reads another bank, reads nothing or is a bubble. At most one entry is written per cycle. When a lookup and a write meet on one bank, the lookup reads and the write waits.
#. Every accepted write returns one credit, a merged write at once and any other when its entry is written, so ``wr_credit`` carries 0 to 2 per cycle. For each level the walker's credits, the window's occupancy and the writes on their way add up to W in every cycle. This keeps the window from overflowing and lets the walker know when every node write has landed.
#. A commit waits until every earlier node write has been written into its bank and every earlier next-hop write into the table. Its root word is then written in a bubble, and in the same cycle the fence table takes the new version and clears the subtree's fence bit and ``ROOT_ERROR`` flag. Waiting for the next-hop writes keeps lookups on the new tree from reading next-hop entries that are still queued.
#. After the commit's root write no write of any kind leaves the top for 32 cycles (the commit hold). Every lookup that read the old root word has then read its last node and its next-hop entry, so the arrays and next-hop entries that the commit freed can be reused at once.

An image loaded after a reset or BIST is written in the same way. Each of its root writes is a commit, so it sets its subtree's version in the fence table, and an image whose versions are not 0 fences and scrubs correctly.

A node or next-hop write into a word that live lookups read is an update in place. Such writes are allowed, and which lookups see them is not specified.

Scrubs
~~~~~~

A lookup that corrects a single error writes the corrected codeword back to the address it read. The root stage and each partition hold one scrub entry for this. The partition's scrub entry sits beside the window and takes no credit. A scrub is only an optimisation, so it is dropped whenever it could be stale. The cases are listed in "Sancerre-LPM interface, Scrubs". The important one is a write to the same address that is performed after the lookup read the word. That write cancels the scrub whether it still waits in the scrub entry or is carried by a lookup in P2 or P3. Without it, a lookup that read root[*s*] just before a commit could write the old word back after the commit and undo the rebuild. A root scrub whose version differs from the fence table's current version is dropped for the same reason. The next lookup that reads a word whose scrub was dropped corrects it again.

Fences
~~~~~~

The fence table holds, in flip-flops, a fence bit and the current version for each of the 256 subtrees, and one ``ROOT_ERROR`` flag per subtree. An uncorrectable node word or a version mismatch ends the walk with the subtree's default index, and the partition sends a fence request (subtree, version of the walk) from its P4 register. The table sets the fence bit only when the request's version is current, so a request from a lookup on a tree that has since been replaced is ignored. A request in the cycle of a commit to the same subtree (the cycle in which the table acts on it, two cycles after it arrives) is compared with the version being written, so the commit wins. Up to four requests and one commit take effect in one cycle. A fenced subtree's lookups take its default route at the root stage until the walker commits a new version of it.

An uncorrectable root word gives no default route. The lookup then returns the entry at ``DEFAULT_NEXTHOP`` and sets the subtree's ``ROOT_ERROR`` flag. Software finds the subtrees to rebuild in the ``FENCE0`` to ``FENCE7`` and ``ROOT_ERROR0`` to ``ROOT_ERROR7`` registers, and a commit to the subtree clears both.

Versions count modulo 4. Consecutive commits are at least 33 cycles apart because of the commit hold, and a lookup makes its last fence request within 25 cycles of its root read. A request can therefore carry only the current version or the one before it, and versions do not alias.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

Every register lives in the core domain and is reset by the core reset. The APB domain holds only the bus interface and one request and acknowledge crossing, so a lone reset of either domain cannot leave the two holding different settings. The five event counters add up to five events per cycle (the root stage and the four partitions' ``stat_`` ports) and saturate. A counter read returns its value in the core cycle in which the access is performed. The registers are listed in "Sancerre-LPM interface, APB registers".

Memory BIST
-----------

One controller at the top runs March C- at core speed through the macros' BIST ports. The element order is that of "Symmetric transparent BIST for memory using March X algorithm, section 1" (the non-transparent form), with all-zero and all-one words as the 0 and 1 data. The four partitions are tested in parallel over the ``bist_`` bus, bank 0 to bank 3 in turn, then the root table, then the next-hop table. Each partition compares its read data with the expected background after the read-data register and keeps a sticky fail bit per bank. The controller gathers 18 fail bits, one per macro, into ``BIST_RESULT``.

March C- makes 10 accesses per word. The run therefore takes 10 × (4 × 512 + 256 + 512) = 28,160 access cycles plus the entry, exit and compare latency, about 28,200 cycles or 245 us.

``CMD.BIST_START`` does not switch the macros at once. The walker first completes a host burst that has started, because a data beat taken for a header after BIST would corrupt the stream. The top then drops ``lkp_ready`` and ``host_ready`` and waits until every lookup has left the pipeline and every credit, window entry, scrub entry and queued write is home. Only then is ``A_BIST_EN`` raised. ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before, the cycle of and the cycle after every change of ``A_BIST_EN``, as the macros' datasheet requires. BIST writes over the image, and an all-zero word is a valid codeword, so the end of BIST clears ``ENABLE``, the fence table, the ``ROOT_ERROR`` flags and the walker. Lookups resume only after software has loaded a full image and set ``ENABLE``.

``CTRL.BIST_INVERT`` inverts the expected data, so every compare fails and all 18 fail bits are set. This shows that a failing compare reaches ``BIST_RESULT``.

A core reset during BIST ends it at once. The reset is asynchronous, so the guard cycles around the change of ``A_BIST_EN`` cannot be kept, and the macros' contents are undefined afterwards. This is harmless because the image is invalid after every core reset.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of 1679.04 x 740.88 um (1650 x 700 um in the plan). Its four banks (784.48 x 191.34 um each) form a 2x2 array. The upper row is placed R0 with its pins facing down and the lower row MX with its pins facing up. Both rows thus face a logic band of about 300 um between them. The macros' pins are all on one long edge on Metal2, and each read bus leaves its bank straight into the band. The read-data registers sit along each bank's pin edge, and the bank mux and decoder sit at the band's centre. No read bit runs more than about 850 um. Because the banks block Metal1 to Metal4, these buses run on Metal5 across the band. A 100 um gap between the left and right bank columns carries the control pins from the south edge to the band.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``in_``
     - west, at band height
   * - ``out_``
     - east, at band height
   * - ``wr_``, ``fence_``, ``bist_``, ``stat_``, ``level_id``, ``scan_``, ``clk``, ``rst_n``
     - south, at the centre

The control-pin field at the south end of the gap holds 140 pins: ``clk``, ``rst_n``, ``level_id`` (3), ``wr_`` (82), ``fence_`` (11), ``stat_`` (3), ``bist_`` (22) and ``scan_`` (17). They use the two vertical layers, Metal2 and Metal4, whose tracks are 0.48 um apart. The top reaches each pin on a straight wire in the pin's own track and needs a free track beside it for its vias, so the pins stand on every second track, 0.96 um apart. At that pitch one layer takes 1.04 pins per um and both layers 2.08, so the 140 pins need 67 um. The field is 90 um wide (the gap less 5 um at each side), with 93 places on each layer and 186 in all. The clock pin stands at the field's centre on Metal4 with 2 um clear on each side. The first floorplan put the same pins on every track in a 50 um field, 2.8 pins per um, and the top's detailed route of run 014 left 1,062 markers at three of its four fields. The floorplan check (``make check-lpm_level``) holds the field's pins to two tracks on each layer and the clock pin's clearance.

The 75 lookup pins on each side stand on Metal3 at every second track, 0.84 um apart, in a 62 um group at the band's centre (339.26 to 401.42 um from the south edge). Each ``in_`` bit stands at exactly the height of the same ``out_`` bit, in the order of the lookup fields (``valid``, ``active``, ``key``, ``array``, ``best``, ``default``, ``subtree``, ``version``, ``tag``). Two partitions that face each other across the top's centre channel in the same orientation are then joined by straight Metal3 wires. With the lookup pins placed freely, each link bit of run 015 ran up or down the centre channel by 5 to 104 um (39 um at the median), and about 60 of them crossed the channel at the group's height on Metal2 and Metal4 beside the host bus.

The supply straps on TopMetal1 bring via stacks down to the Metal1 rails in every row, which fill Metal2 to Metal4 across the strap's 4 um width. A cell under a strap can be reached only from the strap's sides. Every cell with a pin on a clock trunk (a net with the double rule) therefore stands at least 1 um clear of each strap, and is held there through the later stages. Run 015, with its clock root 4 um beside a VSS strap, left 80 route markers within 60 um of the root.

The outline follows from the banks, the pin field and the utilization target. The banks and the gap need 2 × 784.48 + 100 = 1669 um of width, and with 5.04 um outside each bank the partition is 1679.04 um wide (3,498 sites). The first floorplan was 1650.24 um wide with a 60 um gap. The four banks cover 600,400 um\ :sup:`2`. An estimated 16,000 cells of about 20 um\ :sup:`2` each, with scan, clock tree and repair buffers, give 320,000 um\ :sup:`2` of cells, which need 571,000 um\ :sup:`2` of core beside the banks at 56% utilization. The total of about 1,171,000 um\ :sup:`2` would be 710 um high. The plan rounds the height down to 700 um, which leaves 554,600 um\ :sup:`2` beside the banks, 57.7% at the estimate. The synthesized partition is smaller than the estimate. A first trial at 684.18 um (181 rows) gave 57.7% at placement but 69.7% after the tree, ties and repair, and did not route. The current floorplan is 740.88 um high (196 rows, a band of 358.2 um), 1,243,966 um\ :sup:`2` against the outline goal of 1,267,000 um\ :sup:`2` that was set at RTL freeze. Run 014, on the first width, grew from 312,213 um\ :sup:`2` of cells at placement to 373,277 um\ :sup:`2` routed (19.6%). On the present outline the same cells give 48.6% at placement and about 58% routed. Utilization is standard-cell area, without fill and decap, over core area less macro area, measured on the final routed database.

Top
~~~

The top is 3.478 x 1.860 mm in the current floorplan (3.42 x 1.74 mm in the plan, with 700 um partitions), 6,467,600 um\ :sup:`2` against the outline goal of 6,545,000 um\ :sup:`2`. The partitions stand in two rows of two on either side of a central band 302.4 um high (80 rows), which holds the top's logic at about half of its free area. The north row holds ``u_level2`` (west) and ``u_level3`` (east), placed R0 with their south-edge control pins facing the band. The south row holds ``u_level5`` (west) and ``u_level4`` (east), placed R180. Their control pins then face the band as well, and their ``in_`` pins are on the east side. The width is 2 × 1679.04 um of partitions, one 39.84 um centre channel and two 39.84 um margins, 3477.6 um. The height is 2 × 740.88 um of partitions, the 302.4 um band and two 37.8 um margins, 1859.76 um.

In front of each partition's control-pin field the top places no cell within five rows (18.9 um) of the partition's edge, over the field and 10 um beyond it on each side. The top's wires then reach the field's pins straight on their tracks. The branch buffers that drive the ``wr_`` broadcast into each partition stand one row beyond that strip. The partition's LEF gives each pin's gate, diffusion and own metal area, so the top's antenna check judges the top's wires into the partition, and the top places a diode at a partition input only where that check asks for one. The top's clock pins stand apart, with 2 um clear on each side: ``clk`` at the middle of the centre channel's north end on Metal4, and ``pclk`` at the middle of the band's west edge on Metal3. The 69 north pins (``host_valid``, ``host_data``, ``host_ready`` and ``rst_n``) take every track of the centre channel outside the clock pin's clear strip, 0.48 um apart, alternately on Metal2 and Metal4. Each vertical layer then carries at most 35 of them down the channel, at twice the track pitch.

The lookup follows the rows. It leaves the root table at the band's west end, runs up the west margin into ``u_level2``, east across the centre channel into ``u_level3``, down the east margin into ``u_level4``, west across the centre channel into ``u_level5`` and out of its west side. The result bus then runs up the west margin and east along the band to the next-hop table at the band's east end, and ``res_`` leaves on the east edge. The walker and the fence table sit at the band's centre, where the ``wr_`` broadcast and the fence requests reach all four partitions over similar distances. The BIST controller and the APB registers sit near the band's west end, beside the ``apb_`` pins. The lookup bus between levels is 75 bits wide, and a 40 um margin offers about 83 tracks on each of Metal2 and Metal4.

The band's height is set by the 191 um next-hop macro with standard-cell rows beside it. The top's estimated 13,000 cells take about 260,000 um\ :sup:`2`, about 36% of the band beside its two macros, and the rest carries the buses that run along the band. Plain channels (the centre channels and the die margins) are at most 40 um wide.

Power grid
~~~~~~~~~~

There is one supply, VDD at 1.2 V, with VSS. The partition's grid uses Metal5 horizontally and TopMetal1 vertically. Its Metal5 straps cross every bank's Metal4 supply pins, and its supply pins are on TopMetal1. The top adds TopMetal2 straps, which carry power only and join the partitions' TopMetal1 pins, and a grid of the top's in the band and channels. The supply enters at five taps per rail on the north edge and five on the south edge, evenly spaced, on TopMetal2. Each tap touches its die edge, and the two rails are one pin each in the top's LEF, with the taps as its ports. The VSS taps leave through gaps in the VDD ring side, under which TopMetal1 bridges carry VDD, so that every tap reaches the edge on TopMetal2 without crossing the other rail. TopMetal2 lines wider than 5 um that run side by side for more than 50 um are kept 5 um apart (the kit's rule TM2.bR), in straps and rings alike. The drop and current limits are derived under `IR drop`_ and `Electromigration`_.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` and ``bist``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - 50 ns (20 MHz)
   * - ``apb_clk``
     - ``pclk``
     - 20 ns (50 MHz)
     - 50 ns (20 MHz)

The two clocks are asynchronous. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns, with a 5% derate on cells and nets. Every mode is timed at the slow corner (1.08 V, 125 C) and at the fast corner, where hold is the main concern. Mode ``func`` is mission mode, ``shift`` shifts the scan chains and ``bist`` runs the memory BIST at core speed. Each mode has its own constraints, which hold ``scan_en``, ``test_mode`` and the macros' ``A_BIST_EN`` pins by case analysis, so the registers that drive ``A_BIST_EN`` are timed like any core path. The only paths between the clocks pass through the APB crossing and the synchronizer that carries the core reset state into ``apb_clk``. They are bounded by a maximum delay rather than cut.

``core_clk`` enters at the north edge in the centre channel and is rooted at the band's centre. The top's tree drives the four partition clock pins and the top's own sinks. Each partition builds its tree from its south-edge pin, and the top balances its branches against each partition's insertion delay as given in the partition's timing views. Inside the partition the read-data register of a bank must not receive its clock earlier than the bank's ``A_CLK``, because P2 has the least slack. A later arrival moves the difference into P3, which can afford it. ``apb_clk`` has a small separate tree near the west end of the band. Every partition port faces a register of the top or of the next partition, so at each corner the mean clock arrival at each partition's registers must lie within 300 ps of the mean at the top's own registers, the bar that sign-off sets for registers on port paths inside one level.

Clock nets above the last buffer level (the trunks) are routed at twice the minimum width and spacing, 0.40 um wide and 0.42 um apart on Metal2 to Metal5, by the product's reliability rule. Clock gating uses ``clock_gate`` cells (sg13g2_slgcp_1), whose test enable is ``scan_en``.

Scan uses muxed-D flip-flops. Each partition has eight chains. The top has eight ``core_clk`` chains, each running through a top segment and then the matching chain of ``u_level2`` to ``u_level5``, with a lockup latch at every partition boundary, and one ``apb_clk`` chain. No chain ends on the first stage of a synchronizer.

Resets
------

``rst_n`` and ``presetn`` each pass a ``reset_sync`` at the top, which asserts at once and releases after two clock edges. In ``test_mode`` the synchronizer is bypassed so that scan controls the reset. The synchronized core reset drives the partitions, where it is timed as a synchronous input. Flip-flops that hold control state have an asynchronous reset. Wide data registers that are written before they are read may have none.

A core reset alone clears the lookup pipeline (lookups in flight give no result), the walker, the credits, the windows, the scrub entries, the fence table, the BIST controller and every register, including ``ENABLE``. The SRAMs are not reset, though a write in flight or a BIST in progress leaves their contents undefined (see Memory BIST), and the image counts as invalid because ``ENABLE`` is clear, and the host must load it again before software sets ``ENABLE``. ``lkp_ready`` and ``host_ready`` stay low during the reset and for 3 ``clk`` cycles after ``rst_n`` rises (two synchronizer edges and the ready register). The APB side sees the core reset through a two-stage synchronizer and answers every access with ``apb_pslverr`` until it has seen the release. A transfer that is in progress when the core reset asserts ends with ``apb_pslverr``.

An APB reset alone clears only the APB interface and its side of the crossing. Settings, counters and the image are kept, and lookups and the host stream go on. A transfer in progress is abandoned without a response. After the release the APB side waits five ``pclk`` edges for its synchronizers to settle, and it starts no request while it still sees the core's acknowledge, so the next transfer is served normally.

Both resets together clear both sides, and the crossing starts idle. The releases may come in either order. Accesses end with ``apb_pslverr`` until the APB side has seen the core's release.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths given in "Sancerre-LPM interface, Resets" follow from the crossing. The core logic is cleared asynchronously and needs no clock edge.

``rst_n`` must be low for at least 10 ``clk`` cycles and 4 ``pclk`` cycles. The APB side must see the core reset and withdraw its request before the core leaves reset. Otherwise a transfer that the APB side has already ended with ``apb_pslverr`` would be performed after the reset, which could, for example, set ``ENABLE`` on an invalid image. The two-stage synchronizer takes up to 3 ``pclk`` edges, since the first edge after the assertion can miss it, and the request is cleared at the next edge. At the nominal clocks 4 ``pclk`` cycles are 80 ns or 9.2 ``clk`` cycles, and the figure of 10 ``clk`` cycles rounds this up so that the minimum can be kept by counting core cycles alone.

``presetn`` must be low for at least 4 ``pclk`` cycles. While the APB side is in reset its request is low. The core sees this through its two-stage synchronizer within 3 ``clk`` edges and drops its acknowledge at the next, within 35 ns. The 80 ns of the reset cover this with margin, so the APB side's acknowledge synchronizer finds the crossing idle when it is released.

Sizes and margins
-----------------

The core period is 1/115 MHz = 8.695 ns. With 0.25 ns of setup uncertainty and a flip-flop setup time of about 0.15 ns, a register-to-register path has 8.3 ns, or 7.9 ns of delay before the 5% late derate.

P2 budget
~~~~~~~~~

The 512x64 macro's access time at the slow corner is 6.42 to 6.61 ns in the kit's Liberty over the clock slews and loads that apply here, and 6.93 ns at most with the derate. That leaves 1.35 to 1.55 ns before the wire from the pins to the read-data register and the clock skew between macro and register, and about 1.2 ns after them (estimate). This is the least slack of any stage, so nothing but the wire to the register may be placed in P2. The root macro (256x64) is faster at 5.15 to 5.29 ns, and the next-hop macro (512x32) takes 6.38 to 6.52 ns.

The macros' input hold times at the slow corner reach 1.05 ns on write data and 0.85 ns on the address, so the P1 outputs to the macros will need hold buffers. Their setup times of up to about 1 ns fit easily in P1's cycle, which holds only a wire.

P3 budget
~~~~~~~~~

P3 has the full 7.9 ns. The logic estimate is 5.1 ns: 0.4 ns clock-to-output of the read-data register, up to 1.2 ns for the bank mux with up to 850 um of Metal5, 1.8 ns for the syndrome tree, 0.6 ns for the syndrome decode, 0.3 ns for the correction and 0.8 ns for the select and scrub logic. The margin of about 2.8 ns (estimate) absorbs a late read-data register clock and the detours that the Metal5 straps force on the read buses.

Port budgets
~~~~~~~~~~~~

Each top port is sampled or driven by a register near its pin. The specification gives the delay outside the block, and the rest of the period, less 0.25 ns of uncertainty, is left for the path between the pin and its register.

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - outside
     - left inside
   * - ``lkp_`` inputs and ``lkp_ready``
     - 8.695 ns
     - 3.3 ns
     - 5.145 ns
   * - ``res_`` outputs
     - 8.695 ns
     - 3.75 ns
     - 4.695 ns
   * - ``host_`` inputs and ``host_ready``
     - 8.695 ns
     - 4.6 ns
     - 3.845 ns
   * - ``apb_`` ports
     - 20 ns
     - 10 ns
     - 9.75 ns
   * - ``scan_`` ports in ``shift``
     - 50 ns
     - 10 ns
     - 39.75 ns

Each budget is measured from the mean clock arrival at the registers of its port group. The ports are assumed to be driven by an sg13g2_buf_2 and loaded with 20 fF.

The ``res_`` budget decided the next-hop stage. Read straight from the macro, the path would take 6.74 ns of derated access, an output buffer, 3.75 ns outside and 0.25 ns of uncertainty, about 10.9 ns against 8.695 ns. With the read-data register beside the macro and the ``res_`` register at the east edge, the output path holds only a clock-to-output delay and a buffer. The ``host_`` ports have the shortest inside budget and sit at the end of the 700 um centre channel, so their registers sit where the channel meets the band, and the 3.845 ns cover the run down the channel.

Each partition port is registered inside the partition and faces a register in the top or in the neighbouring partition, so each path across the boundary is one register-to-register cycle. Of the 8.445 ns left after uncertainty, each end of such a path keeps 2.5 ns inside its partition and the channel between them gets 3.445 ns. Each partition port is therefore constrained with 5.9 ns of input or output delay. The partition's ``rst_n`` input keeps 5.945 ns inside (2.5 ns outside), because its tree reaches every register, and the top drives it from the core reset synchronizer over a buffered net of its own. The longest such path, from ``u_level3`` ``out_`` down the east margin to ``u_level4`` ``in_``, is about 1.1 mm (estimate).

Result bus
~~~~~~~~~~

The result bus runs about 3.6 mm from the ``out_`` pins of ``u_level5`` up the west margin and along the band to the next-hop stage (estimate). One register at the band's centre halves it, and it adds one cycle to the 30. At about 0.3 ns/mm for a buffered Metal3 or Metal4 wire at the slow corner (estimate), each half takes under 0.7 ns of wire and stays far from critical, with no repeater planning beyond the default.

Commit hold
~~~~~~~~~~~

Let the commit write the root word in the SRAM access slot of cycle *t*. A lookup read the old root word if its root access came in cycle *t* - 1 or earlier. It reads its level-5 node by cycle *t* + 19 and its next-hop entry by cycle *t* + 24, 25 cycles after its root read. No write leaves the top until cycle *t* + 33, and the write then still passes the partition's or the next-hop stage's input registers before it reaches a macro. The hold of 32 cycles therefore exceeds the 25-cycle distance by 7 cycles, plus the registers on the write's way. Scrubs need no hold, because a later write to the same address cancels them.

Throughput
~~~~~~~~~~

Without a rebuild or an error the engine accepts a lookup in every cycle, 1000 per 1000 cycles or 115 M lookups/s. A 64-byte frame occupies 84 bytes on the wire (with preamble and inter-frame gap), 672 bits, so 115 M frames/s are 77.3 Gb/s. During a rebuild the top inserts at most one bubble in any eight cycles, which leaves at least 875 lookups per 1000 cycles, 100.6 M lookups/s or 67.6 Gb/s. Node writes need no bubble while the lookups spread over the banks, since three banks in four are free in each cycle of random traffic.

IR drop
~~~~~~~

The specification's limit is a static drop of 2% of 1.2 V per rail at 1.25 times the peak power. The drop is linear in current, so at the peak power that sign-off simulates the limit is 1.6%, or 19.2 mV. The drops of the two levels add, and the limit is shared as 1.0% (12.0 mV) for the top and 0.6% (7.2 mV) for the partition. The top takes the larger share because its current travels from the edge taps across half the die height on TopMetal2, while the partition's current travels from its TopMetal1 pins through a short grid. The peak workload is back-to-back lookups with a rebuild and scrubbing running (the top bench's ``+test=workload`` run and the partition bench's ``+test=workload`` run).

Electromigration
~~~~~~~~~~~~~~~~

Each supply strap and via must carry, at 1.25 times the peak current, no more than 60% of the technology LEF's DC limit. At the peak current of the workload run this is 48% of the limit. The LEF's limits are per micrometre of width on metal layers and per cut on via layers, as the sign-off command reads them.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF DC limit
     - limit at peak current
   * - Metal1
     - 1 mA/um
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.96 mA/um
   * - TopMetal1
     - 15 mA/um
     - 7.2 mA/um
   * - TopMetal2
     - 16 mA/um
     - 7.68 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.192 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.672 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 4.8 mA a cut

Supply reports
~~~~~~~~~~~~~~

The drop and current figures of a release are tabulated from the release run's own outputs and are not computed again. ``make power-report`` runs check/power_report.py on each level's sign-off folder and on the report that check/em.py wrote from the same run's current files, and writes one report per level. The release's reports are committed under runs/ with the run that made them.

Each report gives the power of the peak window from sign-off's power check, and that power times 1.25. The window is set in the sign-off configuration from the bench's own figures: ``peak_start_ns`` to ``peak_end_ns`` of the partition bench's workload run (a lookup in every cycle, a node write offered in five of eight cycles while credits last, and the scrubs of the single errors that the image and the writes carry), and ``rebuild_start_ns`` to ``rebuild_end_ns`` of the top bench's (a rebuild under back-to-back lookups, with planted errors keeping the scrubs busy). The drop of each rail is sign-off's, judged against the level's share. The top's report adds the partition's drop to the top's on each rail, multiplies the sum by 1.25 and compares it with 2% of 1.2 V. The sum is formed only when the top's IR solution drew each partition's power from the partition's own run, and when that run signed off the GDS on which the top was built. The current density of each supply and via layer is check/em.py's worst figure at 1.25 times the peak current. The top's report also gives the place of every tap and the feed points of sign-off's IR solution that lie in it.

The script writes no report, and fails, when a file, check, item or note that it reads is missing or cannot be parsed, or when the current files have changed since the em report was written. It writes the report and fails when a figure is over its limit or a condition above is not met.

Some parts of the figures are estimates or are not judged. Power is computed at the typical corner, so leakage is that of 25 C. The SRAMs' currents are their Liberty models' access energies, drawn at their supply pins, and nothing inside a macro is solved. The partition's own run is fed where the top's TopVia2 arrays land on its TopMetal1 pins, one point at the centre of each array (22 per rail, check/partition_feed.py), so its drop and current files hold the TopMetal1 straps, and check/em.py judges them. Each array covers its pin from end to end, so a point at its middle draws the pin's current through half the pin, and the strap figures are an upper bound.

Window depth and cells
~~~~~~~~~~~~~~~~~~~~~~

The window depth W is the design's sizing parameter. Each entry holds an 11-bit address, a 64-bit codeword and a valid bit, with an address comparator for merges and a share of the retire select, roughly 170 cells (estimate). The plan was 16 entries, and 8 to 32 are accepted. The lower bound keeps one node write per cycle flowing into one level, since a credit returns about six cycles after the walker spends it (estimate). Throughput does not depend on W, because lookups do not wait for the window. The build currently uses W = 32, readable in ``PARAM``. W was set after the first synthesis to bring the partition nearest 16,000 cells.

.. list-table::
   :header-rows: 1

   * - level
     - cells planned
     - after synthesis
     - placed on the final database
     - ``cells`` in the limits
   * - ``lpm_level``
     - 16,000
     - 9,976
     - 16,716
     - 32,000
   * - ``lpm_top`` (own cells)
     - 13,000
     - 18,265
     - 25,197
     - 26,000
   * - engine (four partitions and the top)
     - 77,000
     - 58,169
     - 92,061
     -

The planned sizes were estimates. The design is what the table's measured columns give, as sign-off counted them on run 018 (release 1.0, commit 755efb3): its ``synth_cells`` (the synthesized netlist's cells) and ``placed_cells`` (standard cells on the final routed database, fill left out, antenna diodes and tie cells counted; 243 diodes in each partition and 1016 at the top). W is at its maximum of 32, so the partition cannot be brought nearer its plan, and no logic is added to reach a size. The top's own logic is above its plan, mostly in the fence table's 256 versions and fence bits. The placed engine is 92,061 standard cells with 18 SRAMs, against the statement's 77,000. Placement adds about 68% to the partition's synthesized count (the clock tree, repair buffers, scan, ties and diodes) and 38% to the top's. The locked ``cells`` figure is twice the plan, and the outline was fixed at RTL freeze.

Protocol models
---------------

The rebuild ordering rules and the partition and root pipelines are model-checked in two small Murphi models. The models, what they leave out, their sizes and run times, and their findings with each counterexample are given in "Sancerre-LPM protocol models".
