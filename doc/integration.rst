Sancerre-LPM integration notes
==============================

Sancerre-LPM is delivered as one hardened block, ``lpm_top``, of 3.42 x 1.86 mm in IHP SG13G2 (current floorplan, fixed at RTL freeze). It takes one IPv4 lookup per cycle at 115 MHz from the packet parser on its west edge and returns the next-hop entry on its east edge 30 cycles later. The host writes the routing image into it over a 64-bit stream on its north edge, and software controls it over APB. The block is handed over as GDS, LEF, Liberty, netlist, SPEF and SDC. The Liberty and SPEF come one per corner (slow, typical, fast). Each corner's SPEF is the same extraction, written with that corner's capacitance unit: 1.12 pF at the slow corner, 1 at the typical one and 0.88 at the fast one. Each Liberty view was written from its own corner's SPEF. Its ports, word formats and registers are specified in "Sancerre-LPM interface", and its design in "Sancerre-LPM specification".

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - mission and BIST
     - scan shift
     - notes
   * - ``clk``
     - 115 MHz
     - 20 MHz
     - core clock
   * - ``pclk``
     - 50 MHz
     - 20 MHz
     - APB clock, asynchronous to ``clk``

The block's timing assumes 0.25 ns of setup and 0.05 ns of hold uncertainty at its clock pins. Both clocks must run during a reset and its release, because the resets are released through synchronizers and the APB side must see a core reset. Memory BIST runs on ``clk`` at full speed.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous, and the block synchronizes them itself. Either may be applied alone, and they may be released in either order. The minimum low times are given in "Sancerre-LPM interface, Resets". A core reset clears ``CTRL.ENABLE``, so the image must be loaded again after it. An APB reset alone leaves the image and every setting in place and does not disturb lookups.

Test
----

``test_mode`` and ``scan_en`` must be held low in mission mode. In scan test ``test_mode`` bypasses the reset synchronizers so that the tester controls the resets. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the eight ``clk`` chains, each of which runs through all four partitions with lockup latches at the partition boundaries. ``scan_in[8]`` and ``scan_out[8]`` form the ``pclk`` chain. Both clocks shift at 20 MHz.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``lkp_``, ``apb_``, ``pclk``, ``presetn``
     - west, at the height of the central band
   * - ``res_``
     - east, at the height of the central band
   * - ``host_``, ``clk``, ``rst_n``
     - north, at the centre channel
   * - ``scan_``, ``test_mode``
     - south, at the centre channel

Port timing
-----------

Each port is sampled or driven by a register close to its pin. The time that the chip may use outside the block for each port group is given in "Sancerre-LPM specification, Port budgets", measured from the mean clock arrival at the block's port registers. The block assumes that each input is driven by an sg13g2_buf_2 or stronger and that each output drives no more than 20 fF. The result port has no back-pressure, so the receiver must take a result in any cycle in which ``res_valid`` is high. ``lkp_ready`` and ``host_ready`` depend on no input of the same cycle.

Power
-----

The block has one supply, VDD at 1.2 V, and VSS. The supply enters at five taps per rail along the north edge and five along the south edge, evenly spaced, on TopMetal2. The chip's grid must reach all 20 taps. Inside the block TopMetal2 carries power only, and signals route up to TopMetal1. The block's own static drop from the taps stays within 2% of 1.2 V at 1.25 times its peak power, so the chip's grid must hold the taps at the nominal supply. The peak power is that of back-to-back lookups with a rebuild and scrubbing running. It is taken from the sign-off power check on the final layout and recorded with the runs, and it has not been measured yet.

Host software
-------------

Loading an image
~~~~~~~~~~~~~~~~

After a core reset or BIST the image is invalid and ``lkp_ready`` stays low. Software loads an image as follows.

#. Write ``DEFAULT_NEXTHOP`` with the index that a lookup should use when a root word is uncorrectable.
#. Stream the next-hop entries and the node arrays of levels 2 to 5 on the host port.
#. Stream the 256 root words. Each root write is a commit, which waits for the writes before it and sets the subtree's version in the fence table. Any version may be used.
#. Wait for ``STATUS.WALKER_IDLE``, then set ``CTRL.ENABLE``.

Each commit is followed by a hold of 32 cycles, so the root table takes at least 256 × 33 cycles. A full image of 8192 node words, 512 next-hop entries and 256 root words loads in about 17,200 cycles, or 150 us (estimate).

The host must complete every burst that it starts. A header with a reserved table code is counted in ``CNT_HOST_ERRORS`` and its data beats are discarded.

Rebuilding a subtree
~~~~~~~~~~~~~~~~~~~~

A subtree is changed while lookups run by writing a new copy of it and committing its root word.

#. Write the subtree's new nodes, with version *v* + 1 (modulo 4), into child arrays that no live root or node points to.
#. Write any new next-hop entries into unused indexes.
#. Write the subtree's root word with version *v* + 1.

Lookups accepted before the root write use the old tree, and those accepted after it the new one. The block enforces the ordering and the hold after each commit itself, and the arrays and next-hop entries freed by the commit may be written again at once. Software keeps the map of free arrays and indexes and each subtree's version in its shadow copy. During a rebuild the block accepts at least 7 lookups in any 8 cycles.

Errors and fences
~~~~~~~~~~~~~~~~~

Single-bit errors are corrected and written back without software action, and counted in ``CNT_CORRECTED``. An uncorrectable node word, or a node with the wrong version, fences its subtree to the subtree's default route. An uncorrectable root word sends its subtree's lookups to ``DEFAULT_NEXTHOP``. Software should watch ``CNT_FENCES`` and ``CNT_UNCORRECTABLE`` and, when either rises, read ``FENCE0`` to ``FENCE7`` and ``ROOT_ERROR0`` to ``ROOT_ERROR7`` to find the subtrees concerned. A fenced subtree is repaired by a rebuild from the shadow copy. A subtree with only a root error is repaired by writing its root word again. Either commit clears the subtree's fence bit and root error flag. ``CMD.COUNTERS_CLEAR`` clears the five counters.

The ``INJECT_LO``, ``INJECT_HI`` and ``INJECT_COUNT`` registers plant errors in the words the walker writes. They serve testing only, and ``INJECT_COUNT`` must be 0 in service.

Memory BIST
~~~~~~~~~~~

BIST tests all 18 SRAMs and overwrites the image.

#. Write ``CMD.BIST_START``. If a host burst is in progress, complete it, because BIST waits for it.
#. Wait for ``STATUS.BIST_DONE``. After the pipeline has drained BIST takes about 28,200 cycles, or 245 us.
#. Read ``BIST_RESULT``. A zero is a pass, and each set bit names a failing macro as listed in "Sancerre-LPM interface, APB registers".
#. Load a full image and set ``CTRL.ENABLE`` as above.

Running BIST once with ``CTRL.BIST_INVERT`` set must give all 18 fail bits set, which shows that the compare path works. Clear ``BIST_INVERT`` before a real run.
