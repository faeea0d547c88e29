Sancerre-LPM interface
======================

This manual gives what is seen at the ports and registers of ``lpm_top`` and of the trie-level partition ``lpm_level``. It is written to be verified from. Figures that depend on the build (the window depth and the latency) are given here once and are also readable from the ``PARAM`` register.

Top-level ports
---------------

Every input is sampled and every output is driven by a register on the rising edge of its clock, except ``test_mode`` and the scan ports, which serve only the test modes.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``lkp_valid``
     - in
     - 1
     - clk
     - lookup request
   * - ``lkp_ready``
     - out
     - 1
     - clk
     - lookup accepted when ``lkp_valid`` and ``lkp_ready`` are both high
   * - ``lkp_dst``
     - in
     - 32
     - clk
     - IPv4 destination address
   * - ``lkp_tag``
     - in
     - 16
     - clk
     - request tag, returned with the result
   * - ``res_valid``
     - out
     - 1
     - clk
     - one result, no back-pressure
   * - ``res_tag``
     - out
     - 16
     - clk
     - tag of the lookup
   * - ``res_nexthop``
     - out
     - 32
     - clk
     - next-hop table entry chosen by the lookup
   * - ``host_valid``
     - in
     - 1
     - clk
     - image stream beat
   * - ``host_ready``
     - out
     - 1
     - clk
     - beat accepted when ``host_valid`` and ``host_ready`` are both high
   * - ``host_data``
     - in
     - 64
     - clk
     - header or data beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer failed, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - clk, pclk
     - chain inputs; bits 7:0 are the ``clk`` chains, bit 8 the ``pclk`` chain
   * - ``scan_out``
     - out
     - 9
     - clk, pclk
     - chain outputs, numbered as ``scan_in``

In mission mode ``test_mode`` and ``scan_en`` are held low.

Lookups
-------

A lookup is accepted in each cycle in which ``lkp_valid`` and ``lkp_ready`` are high. Its result appears on ``res_valid``, ``res_tag`` and ``res_nexthop`` exactly 30 cycles later: a lookup accepted in cycle *c* gives ``res_valid`` high in cycle *c* + 30. Results leave in the order of acceptance, one per accepted lookup, and ``res_valid`` is never high in any other cycle. ``res_tag`` and ``res_nexthop`` are zero while ``res_valid`` is low. ``lkp_valid`` may be dropped at any time and ``lkp_dst`` and ``lkp_tag`` may change while ``lkp_ready`` is low.

``lkp_ready`` is high in a cycle when all of these hold: the core is out of reset, the ``ENABLE`` bit is set, no memory BIST is running or waiting to start, and the top has not chosen this cycle as a bubble. A bubble is an empty pipeline slot that a waiting write uses (root write, root scrub or next-hop write), or that lets a partition's pending rewrite retire. The top inserts at most one bubble in any eight consecutive cycles. With ``ENABLE`` set and no BIST, ``lkp_ready`` is therefore high in at least 7 of any 8 consecutive cycles, and in every cycle when no write is waiting and every credit is home. ``lkp_ready`` depends on no input of the same cycle.

The result of a lookup for destination *d* is found as follows. The tables are described under `Image`_.

#. The root word at ``root[d[31:24]]`` is read and decoded. If it is uncorrectable, the result index is the ``DEFAULT_NEXTHOP`` register, the subtree's ``ROOT_ERROR`` flag is set and ``CNT_UNCORRECTABLE`` counts one. The walk ends.
#. If the subtree's fence bit is set, or the root word's child-valid flag is clear, the result index is the root word's default index. The walk ends.
#. Otherwise the walk goes on at level 2 with the child-array index, the default index and the version of the root word, and with the best index equal to the default index.
#. At level *k* (2 to 5) the node word at address ``{array, d[31-8-6(k-2) -: 6]}`` of level *k* is read and decoded. Level 2 uses ``d[23:18]``, level 3 ``d[17:12]``, level 4 ``d[11:6]`` and level 5 ``d[5:0]``.
#. If the node word is uncorrectable, or its version differs from the walk's version, the result index is the subtree's default index, and the walk ends. A fence request for (subtree, version of the walk) is made. ``CNT_UNCORRECTABLE`` or ``CNT_MISMATCH`` counts one. An uncorrectable word is counted as uncorrectable only, never also as a mismatch.
#. Otherwise, if the node's next-hop-valid flag is set, its next-hop index becomes the best index. If its child-valid flag is set and *k* < 5, the walk goes on at level *k* + 1 with the node's child-array index. Otherwise the walk ends with the best index.
#. ``res_nexthop`` is the next-hop table entry at the result index.

A word with one flipped bit is corrected before use, counted in ``CNT_CORRECTED`` and written back (a scrub), as described under `Scrubs`_. A corrected word whose version differs is counted in both ``CNT_CORRECTED`` and ``CNT_MISMATCH``, and is written back as well. A lookup reads one root word and at most one node word at each level, so it adds at most one to each counter at each of the five stages.

Image
-----

The image is held in six tables. Root and node words are (64,57) SEC-DED codewords whose 57 data bits are given below. Bits not listed are zero when written and ignored when read.

.. list-table:: Tables
   :header-rows: 1

   * - table
     - code
     - words
     - word
   * - root
     - 1
     - 256
     - root word, address ``d[31:24]`` (the subtree)
   * - level 2 to level 5
     - 2 to 5
     - 2048 each
     - node word, address ``{array[4:0], six destination bits}``
   * - next hop
     - 6
     - 512
     - 32-bit entry, no check bits

.. list-table:: Root word data bits
   :header-rows: 1

   * - bits
     - field
   * - 0
     - child valid
   * - 5:1
     - child-array index at level 2
   * - 14:6
     - default next-hop index of the subtree (longest prefix of length 8 or less)
   * - 16:15
     - version of the subtree

.. list-table:: Node word data bits
   :header-rows: 1

   * - bits
     - field
   * - 0
     - child valid
   * - 5:1
     - child-array index at the next level
   * - 6
     - next-hop valid
   * - 15:7
     - next-hop index
   * - 17:16
     - version of the subtree

A node address's low two bits select one of the partition's four banks, and its upper nine bits the row.

SEC-DED code
~~~~~~~~~~~~

A codeword ``c[63:0]`` holds the data bits ``d[56:0]`` in ``c[56:0]``, six Hamming check bits in ``c[62:57]`` and an overall parity bit in ``c[63]``. The Hamming positions are numbered 1 to 63. Positions 1, 2, 4, 8, 16 and 32 are check positions, and the 57 others hold ``d[0]`` to ``d[56]`` in increasing order (``d[0]`` at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7, ``d[4]`` at 9 and so on). Check bit ``c[57+i]`` is the XOR of the data bits whose position has bit *i* set. ``c[63]`` is the XOR of ``c[62:0]``, so every codeword has even parity.

On reading, the syndrome ``s[5:0]`` has bit *i* equal to ``c[57+i]`` XOR the data bits whose position has bit *i* set, and ``p`` is the XOR of all 64 bits.

.. list-table::
   :header-rows: 1

   * - s
     - p
     - outcome
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error, corrected: ``c[63]`` if s = 0, ``c[57+i]`` if s = 2\ :sup:`i`, otherwise the data bit at position s
   * - not 0
     - 0
     - uncorrectable

Note that the all-zero word is a valid codeword. A read of a node that was never written after BIST therefore gives version 0 and both valid flags clear.

Host stream
-----------

The host writes the image on ``host_valid``, ``host_ready`` and ``host_data``. ``host_valid`` may be dropped at any time, and ``host_data`` may change while ``host_ready`` is low. The stream is a sequence of bursts. Each burst is one header beat followed by its data beats. The first beat after a core reset, after BIST and after the last data beat of a burst is a header.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - table code (1 root, 2 to 5 level, 6 next hop)
   * - 59:48
     - zero
   * - 47:32
     - count of data beats, 0 to 65535
   * - 31:11
     - zero
   * - 10:0
     - start address, taken modulo the table's size

The data beats write consecutive addresses from the start address upwards, wrapping at the table's size. A root or node data beat carries the data bits in ``host_data[56:0]``, and the top computes the check bits; ``host_data[63:57]`` is ignored. A next-hop data beat carries the entry in ``host_data[31:0]``; ``host_data[63:32]`` is ignored. A header with any other table code is counted in ``CNT_HOST_ERRORS`` and its data beats are taken and discarded. A header with a count of zero writes nothing.

Writes take effect in stream order with these rules:

* Node writes are sent to the partition of their level, which holds them in its ordering window until a bank slot is free. Each level has ``W`` = 32 credits. A node write waits until its level has a credit.
* Next-hop writes wait in a queue at the next-hop table for an empty slot.
* Every root write is a commit. It waits until every node write before it has been written into its bank and every next-hop write before it has been written into the table. It is then written into the root table in an empty slot. In that cycle the fence table takes the written version as the subtree's current version, and the subtree's fence bit and ``ROOT_ERROR`` flag are cleared.
* After a commit's root write, no write of any kind leaves the top for 32 cycles (the hold). The hold is longer than the time from a root read to the next-hop read of the same lookup (25 cycles), so a lookup that read the old root word reads only old nodes and old next-hop entries.
* ``host_ready`` is low while the walker waits under these rules.

A rebuild of subtree *s* is therefore: write the new nodes of version *v*\ +1 into child arrays that no live root or node points to, write any new next-hop entries into unused indexes, then write ``root[s]`` with version *v*\ +1. Lookups accepted before the empty slot that carries the commit's root write use only the old version, and those accepted after it only the new one. The arrays and next-hop entries that the commit freed may be written again once the hold has passed. An image loaded after a reset or BIST is written the same way, and each of its root writes sets its subtree's version in the fence table.

A node or next-hop write into a table that live lookups read (an update in place) is seen by every lookup that reads the word after the write is performed, and by none before. Which lookups those are is not specified.

While BIST is requested, the walker completes a burst that has started (every data beat of it is accepted) and then keeps ``host_ready`` low until BIST has ended. The host must complete a burst that it has started.

``host_ready`` depends on no input of the same cycle.

Scrubs
------

When a lookup corrects a single error, the corrected codeword is written back to the same address. At the root, the scrub waits in one scrub entry for an empty slot. In each partition it waits in one scrub entry beside the ordering window for a free bank slot, and takes no credit. A scrub is dropped, without effect, in these cases:

* the scrub entry is busy;
* a node write to the same address is waiting in the ordering window, or arrives while the scrub waits;
* a write to the same address is performed after the lookup read the word and before the scrub is performed (this covers the lookups still in the pipeline);
* at the root, the scrub's version differs from the subtree's current version in the fence table.

A dropped scrub is harmless: the next lookup that reads the word corrects it again.

Fences
------

The fence table holds for each of the 256 subtrees a fence bit and the current 2-bit version. A fence request (subtree, version) from a partition sets the fence bit only when the version equals the current version. Up to four requests arrive in one cycle, one from each partition. The table registers them, reads each subtree's current version in the next cycle, and acts on all of them together in the cycle after that, on the same or different subtrees. A request that the table acts on in the cycle of a commit to the same subtree is compared with the version being written, so the commit wins: the new version is current and its fence bit is clear after that cycle, unless the request carries the new version. A commit in the cycle between is treated the same way, since the version read then is the one it writes. A partition's fence request reaches the fence table at most 4 cycles after its lookup read the node, and the table acts on it 2 cycles later, so every request from a lookup that read the old tree takes effect within the commit hold. With versions counted modulo 4, a later request could otherwise match a later version.

A lookup accepted in cycle *c* reads its subtree's fence bit at the root in *c*\ +2. If it meets an uncorrectable node or a version mismatch at level *k* (2 to 5), its request reaches the table in *c*\ +5\ *k*, and the fence bit is set at the end of *c*\ +5\ *k*\ +2. Lookups to the same subtree accepted from *c*\ +1 to *c*\ +5\ *k* still walk the tree, and those accepted in *c*\ +5\ *k*\ +1 or later take the subtree's default route.

``CNT_FENCES`` counts each fence bit that changes from clear to set, 2 cycles after the table acts. A request that carries the current version and that the table acts on in the cycle of a root rewrite keeping that version is counted as well, although the bit reads set before and after, because the rewrite clears it and the request sets it again in the same cycle. The fence bits and ``ROOT_ERROR`` flags are readable over APB, so that software can find the subtrees to rebuild.

Ordering window
---------------

Each partition holds accepted node writes in an ordering window of ``W`` = 32 entries and one scrub entry. The window is not visible at the top's ports, but its rules decide what lookups read.

* A write to an address already in the window replaces that entry's data, unless that entry is written to its bank in the same cycle, in which case the write takes a new entry.
* An entry is written to its bank in a cycle in which the lookup about to read reads another bank, reads nothing or is a bubble. At most one entry is written a cycle. Among eligible entries the order is not specified.
* Every accepted write returns exactly one credit: a merged write at once, any other when its entry is written. A partition returns 0 to 2 credits a cycle.
* A lookup and a write that meet on one bank in one cycle: the lookup reads, and the write waits.

Memory BIST
-----------

Writing ``CMD.BIST_START`` requests BIST. The top then lets the walker finish its current burst, drops ``lkp_ready`` and ``host_ready``, waits until every lookup has left the pipeline and every credit, ordering-window entry, scrub entry and queued write is home, and only then switches the macros into BIST mode. ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before, the cycle of and the cycle after every change of ``A_BIST_EN``. BIST runs March C- at core speed:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - down
     - r0

Data backgrounds are all zeros and all ones. The four partitions are tested in parallel, bank 0 to bank 3 in turn, then the root table, then the next-hop table. Each read is compared with its expected background. With ``CTRL.BIST_INVERT`` set, the expected data is inverted, so every compare fails. ``BIST_INVERT`` is applied to each compare as it is made. At the end ``BIST_RESULT`` holds one fail bit per macro, ``STATUS.BIST_DONE`` is set, and the ``ENABLE`` bit, the fence table, the ``ROOT_ERROR`` flags and the walker are cleared. BIST overwrites the image, so the host must load a full image before software sets ``ENABLE`` again. BIST takes about 28,200 cycles.

APB registers
-------------

Every register lives in the core domain and is reset by ``rst_n``. The APB side holds only the bus interface and one request and acknowledge crossing, so each transfer takes several ``pclk`` cycles (``apb_pready`` low while it waits). Every register is 32 bits wide, and bits not listed read as zero. A read of a counter gives its value in the core cycle in which the access is performed. An access to an address not listed ends with ``apb_pslverr`` and changes nothing. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ``CTRL``
     - rw
     - 0 ``ENABLE`` (lookups accepted), 1 ``BIST_INVERT``
   * - 0x004
     - ``CMD``
     - w, reads 0
     - 0 ``BIST_START``, 1 ``COUNTERS_CLEAR`` (write 1 to act)
   * - 0x008
     - ``STATUS``
     - r
     - 0 ``BIST_BUSY`` (requested or running), 1 ``BIST_DONE`` (cleared by ``BIST_START``), 2 ``WALKER_IDLE`` (at a header, no write waiting, every credit home)
   * - 0x00C
     - ``BIST_RESULT``
     - r
     - 17:0 fail bits: 4k+b for bank b of level k+2 (bits 3:0 level 2 to bits 15:12 level 5), 16 root table, 17 next-hop table
   * - 0x010
     - ``DEFAULT_NEXTHOP``
     - rw
     - 8:0 index used when a root word is uncorrectable
   * - 0x014
     - ``INJECT_LO``
     - rw
     - injection mask, codeword bits 31:0
   * - 0x018
     - ``INJECT_HI``
     - rw
     - injection mask, codeword bits 63:32
   * - 0x01C
     - ``INJECT_COUNT``
     - rw
     - 7:0 number of following root and node codewords into which the mask is XORed; counts down by one for each
   * - 0x020
     - ``CNT_CORRECTED``
     - r
     - single errors corrected by lookups
   * - 0x024
     - ``CNT_UNCORRECTABLE``
     - r
     - uncorrectable root and node words read by lookups
   * - 0x028
     - ``CNT_MISMATCH``
     - r
     - node version mismatches
   * - 0x02C
     - ``CNT_FENCES``
     - r
     - fence bits set from clear
   * - 0x030
     - ``CNT_HOST_ERRORS``
     - r
     - headers with a reserved table code
   * - 0x034
     - ``PARAM``
     - r
     - 7:0 window depth W, 15:8 lookup latency in cycles, 23:16 commit hold in cycles
   * - 0x100 to 0x11C
     - ``FENCE0`` to ``FENCE7``
     - r
     - fence bit of subtree 32n+i in bit i
   * - 0x120 to 0x13C
     - ``ROOT_ERROR0`` to ``ROOT_ERROR7``
     - r
     - set when a lookup reads an uncorrectable root word of subtree 32n+i, cleared by a commit to it

The counters are 32 bits wide and saturate at all ones. An error event is counted one or two cycles after the lookup meets it, and a fence as given under Fences. An event counted in the cycle of ``COUNTERS_CLEAR`` is lost. Each adds up to five events a cycle, one from the root stage and one from each partition (``CNT_FENCES`` up to four). ``COUNTERS_CLEAR`` clears all five counters. From ``BIST_START`` until BIST ends (while ``BIST_BUSY`` is set), ``CTRL.ENABLE`` reads 0 and writes to it are ignored, and a second ``BIST_START`` is ignored.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 10 ``clk`` cycles and 4 ``pclk`` cycles
     - every core register: the pipelines (lookups in flight give no result), walker, credits, windows, scrub entries, fence table, BIST controller and every APB register
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB interface and its side of the crossing

The image counts as invalid after a core reset, because ``ENABLE`` is cleared. A core reset is asynchronous to the SRAMs' clock, so a table write in flight when it asserts may be corrupted, and a core reset during BIST drops ``A_BIST_EN`` without the quiet cycles around it. Both are harmless because the host must load a full image after a core reset in any case. An APB reset alone leaves the tables untouched. Both resets are asserted asynchronously. The core reset is released through a synchronizer, and ``lkp_ready`` and ``host_ready`` are low while it is asserted and for 3 ``clk`` cycles after ``rst_n`` rises.

An APB access while the core is in reset ends with ``apb_pslverr`` and changes nothing. The APB side sees the core reset through a two-stage synchronizer and holds that view for 3 more ``pclk`` cycles, so after a core reset alone this also holds for an access that starts within 3 ``pclk`` cycles after ``rst_n`` rises. An access that starts 2 ``clk`` cycles plus 4 ``pclk`` cycles or more after ``rst_n`` rises completes normally, and one that starts between those two times may end either way. When both resets are released together, the APB side waits for its own synchronizers to settle, and the first access after both then completes normally. The releases count as together when ``presetn`` rises no earlier than ``rst_n``. When ``presetn`` rises 3 ``pclk`` cycles or more before ``rst_n``, the rule for a core reset alone applies, and in between an access that starts within 3 ``pclk`` cycles after ``rst_n`` rises may end either way. A transfer in progress when the core reset asserts ends with ``apb_pslverr``, except one that the core had already answered: a transfer that completes within 3 ``pclk`` cycles after ``rst_n`` falls may end normally with read data from before the reset. Whether a write took effect before the reset does not matter, since the reset clears every register.

An APB reset alone leaves every setting, counter and the image intact. A transfer in progress when ``presetn`` asserts is abandoned: its write may or may not take effect, and no response is given. Lookups and the host stream go on unaffected.

The reset rules in this section hold while the ``clk`` period is no longer than the ``pclk`` period, as it is in every mode.

Partition ports
---------------

``lpm_level`` is placed four times, as ``u_level2`` to ``u_level5``. All its ports are synchronous to ``clk`` and registered inside the partition, except ``scan_en``. Its reset ``rst_n`` is the top's synchronized core reset, and is timed as a synchronous input.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronized core reset (active low)
   * - ``level_id``
     - in
     - 3
     - level number, 2 to 5, tied at the top
   * - ``in_valid``
     - in
     - 1
     - slot holds a lookup
   * - ``in_active``
     - in
     - 1
     - the walk goes on at this level
   * - ``in_key``
     - in
     - 24
     - destination bits not yet resolved, top-aligned: bits 23:18 are this level's six bits
   * - ``in_array``
     - in
     - 5
     - child-array index at this level
   * - ``in_best``
     - in
     - 9
     - best next-hop index so far
   * - ``in_default``
     - in
     - 9
     - default index of the subtree
   * - ``in_subtree``
     - in
     - 8
     - subtree, ``d[31:24]``
   * - ``in_version``
     - in
     - 2
     - version of the walk
   * - ``in_tag``
     - in
     - 16
     - request tag
   * - ``out_*``
     - out
     -
     - the same fields, 5 cycles after ``in_*``; ``out_key`` is ``{in_key[17:0], 6'b0}``
   * - ``wr_valid``
     - in
     - 1
     - node write on the broadcast bus
   * - ``wr_level``
     - in
     - 3
     - level of the write; taken when equal to ``level_id``
   * - ``wr_addr``
     - in
     - 11
     - node address
   * - ``wr_data``
     - in
     - 64
     - codeword
   * - ``wr_credit``
     - out
     - 2
     - credits returned this cycle, 0 to 2
   * - ``wr_idle``
     - out
     - 1
     - ordering window, scrub entry and pipeline empty
   * - ``fence_valid``
     - out
     - 1
     - fence request
   * - ``fence_subtree``, ``fence_version``
     - out
     - 8, 2
     - request's subtree and version
   * - ``stat_corrected``, ``stat_uncorrectable``, ``stat_mismatch``
     - out
     - 1 each
     - one event this cycle
   * - ``bist_en``
     - in
     - 1
     - drives ``A_BIST_EN`` of the four banks
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - BIST enables for the selected bank
   * - ``bist_bank``
     - in
     - 2
     - selected bank
   * - ``bist_addr``
     - in
     - 9
     - BIST row
   * - ``bist_data``
     - in
     - 1
     - background written, repeated over 64 bits
   * - ``bist_expect``
     - in
     - 1
     - background expected from this read, repeated over 64 bits
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit of each bank
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

A partition's lookup is delayed by exactly 5 cycles: ``in_valid`` high in cycle *c* gives ``out_valid`` high in cycle *c* + 5 with the updated fields. A slot with ``in_active`` low passes with no read and its fields unchanged apart from ``out_key``. When a walk ends at this level, ``out_active`` is low and ``out_best`` holds the result index. A fence request and the stat events of a lookup appear in the cycle in which it leaves on ``out_``.

The BIST ports are registered once in the partition, so a read issued on ``bist_*`` in cycle *c* reaches the bank in cycle *c* + 1 and is compared with its ``bist_expect`` after the read-data register. The controller keeps ``bist_men``, ``bist_wen`` and ``bist_ren`` low in the cycle before, of and after every change of ``bist_en``. The partition holds its functional ``A_MEN`` low from the second cycle after ``bist_en`` rises until the third cycle after it falls. Before that, the top's drain ensures that no lookup or write reaches the partition in the cycles around the rise of ``bist_en``.
