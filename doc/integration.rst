Sancerre-LPM integration notes
==============================

Sancerre-LPM is delivered as one hardened block, ``lpm_top``, of 3477.6 x 1859.76 um in IHP SG13G2 in the current floorplan. It takes one IPv4 lookup per cycle at 115 MHz from the packet parser on its west edge and returns the next-hop entry on its east edge 30 cycles later. The host writes the routing image into it over a 64-bit stream on its north edge, and software controls it over APB. The block holds four placements of the hardened trie-level partition ``lpm_level``, whose views are handed over with it. Its ports, word formats and registers are specified in "Sancerre-LPM interface", and its design in "Sancerre-LPM specification".

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final databases into ``build/handoff/lpm_top`` and ``build/handoff/lpm_level``. It first builds any view that is missing or whose inputs have changed. It fails if a view is missing or empty or names another design, and if the views were timed against func constraints other than the committed ones. Each folder holds ``manifest.sha256``, which gives the size and SHA-256 of every view, the commit of the checkout and whether its tracked files had local changes. ``sha256sum --strict -c manifest.sha256`` verifies the folder from inside it.

.. list-table::
   :header-rows: 1

   * - view
     - files (``L`` is the level)
     - corner or mode
     - use in chip integration
   * - GDS
     - ``L.gds``
     -
     - layout merged into the chip's stream for DRC and LVS. The top's GDS contains the partitions' and the SRAMs' layouts.
   * - LEF
     - ``L.lef``
     -
     - abstract for placement and routing: outline, signal pins, supply pins or taps and an obstruction over the whole outline on every layer that the level uses, open over the top's taps on TopMetal2
   * - Liberty
     - ``L_slow.lib``, ``L_typ.lib``, ``L_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C, with the SRAMs' views at -55 C)
     - timing model for the chip's static timing in mission mode. Each is written in mode ``func`` from its corner's parasitics with the clock tree propagated, so every arc contains the block's clock insertion delay. The views carry no power data.
   * - netlist
     - ``L.v``
     -
     - final netlist for the chip's LVS, equivalence and gate-level simulation. The top's netlist instantiates ``lpm_level`` four times and the kit's cells and SRAMs, so it needs the partition's netlist and the kit's models beside it.
   * - SPEF
     - ``L_slow.spef``, ``L_typ.spef``, ``L_fast.spef``
     - slow, typical, fast
     - the level's parasitics, for timing its netlist in place of the Liberty model. The partition's SPEF serves each of its four placements.
   * - SDC
     - ``L_func.sdc``, ``L_shift.sdc``, ``L_bist.sdc``
     - ``func``, ``shift``, ``bist``
     - the block's own constraints, one file per mode, from which the chip sets its budgets at the block's ports
   * - manifest
     - ``manifest.sha256``
     -
     - file list with sizes and SHA-256, and the commit

Each corner's SPEF is the same extraction, written with that corner's capacitance unit: 1.12 pF at the slow corner, 1 at the typical one and 0.88 at the fast one. The Liberty views model mode ``func`` only, so the chip times ``shift`` and ``bist`` with the block's netlist, SPEF and SDC. The SDC files set the port delays from the mean clock arrival at the block's port registers, which they take from the sign-off command's helper (``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``). A tool without that helper must state the same delays from the arrivals given under `Port timing`_.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of both LEFs carries the antenna figures of the level's own layout on the pin's net, in um2, so that the chip's router and antenna checker can protect nets that cross the block's edge. ``make views-L`` writes them from the level's final database into the abstract from ``write_abstract_lef``, with ``flow/lef_antenna.py``, and the same script with ``--check`` compares a LEF with the database.

.. list-table::
   :header-rows: 1

   * - statement
     - what the level's wiring on the pin's net joins to the pin
     - rounding to 0.0001 um2
   * - ``ANTENNAPARTIALMETALAREA`` a ``LAYER`` metal
     - area of the routed wires, via pads and pin shapes on that metal layer that the wiring on that layer and below joins to the pin, overlaps counted once
     - up
   * - ``ANTENNAPARTIALCUTAREA`` a ``LAYER`` cut
     - area of the via cuts on that cut layer that the wiring up to that cut layer joins to the pin
     - up
   * - ``ANTENNADIFFAREA`` a ``LAYER`` pin layer
     - ``ANTENNADIFFAREA`` of the cell pins (drivers, tie cells and antenna diodes) that the wiring on the pin's layer and below joins to the pin; no statement where that is none
     - down
   * - ``ANTENNAGATEAREA`` a ``LAYER`` L, under ``ANTENNAMODEL OXIDE1``
     - ``ANTENNAGATEAREA`` of the input pins (of the kit's cells, the SRAMs and any partition, as the LEFs read into the database state them) that the wiring on layer L and below joins to the pin, L being the lowest routing layer, from the pin's own up, on which any gate is joined; 0 on the pin's layer for an input that reaches no gate
     - down

Metal and cut areas are rounded up and gate and diffusion areas down, so that a ratio computed from the figures is never below the true one. Two shapes join where they touch on one layer or where a cut touches the metal just below or above it, and a cell's pin shapes count as one. A piece of wire that reaches the pin only through a higher layer is not charged with the pin while its own layer is etched, so it counts on its own layer only when the wiring on that layer and below joins it. The figures cover one net only, up to the first cell, and leave out the metal inside the SRAMs and partitions.

A diffusion or gate can join the pin on a higher layer than the pin's: the partition's inputs leave the pin on Metal2 or Metal3 and often reach their port diode only on Metal4 or Metal5 (162 of the 290 signal pins of run 024's partition reach some diffusion only above the pin's layer). OpenROAD's antenna check and repair take a pin's diffusion and gate as joined from the pin's own layer up, whatever layer the LEF names, so each figure is the least over the layers where it applies: the diffusion joined on the pin's layer, and the gate area joined on the first layer that joins a gate. A tool that reads the figures therefore never counts a diffusion that the wiring has not yet joined, and may ask for a diode that the level's own wiring makes needless on higher layers. The gate figure has the opposite effect on gates outside the level on the same net: a checker that takes it from the pin's layer up divides the outside wire's metal on the layers below that first gate by a gate that is not yet joined there, and reads their ratio too low. Run 025's top has one such gate over the kit's ratio ("Sancerre-LPM status", Open); a chip's router should keep a margin on nets into pins whose log line (below) gives the first gate above the pin's layer. ``flow/lef_antenna.py`` lists in its log (build/L/logs/views_antenna.log) every pin whose wiring joins some diffusion, or its first gate, only above the pin's layer, with the areas and layers. The top's own LEF is written the same way.

Every signal pin has at least one ``ANTENNAPARTIALMETALAREA``. Every input has an ``ANTENNAGATEAREA`` and every output an ``ANTENNADIFFAREA``. An input whose net reaches no cell gets ``ANTENNAGATEAREA 0``, as the top's unused ``apb_paddr[1:0]`` and ``host_data[59:57]`` do. A gate area on an output or a diffusion area on an input is written only where the net has one, for example where an input has a diode. A tie cell is a driver, so the partition's ``out_key[5:0]`` carry its diffusion area. A signal pin without figures is one that lacks a figure that these rules require. The script fails and names the pin for such a pin, for one whose figures differ from the database, for a pin that only one of the LEF and the database holds, and for a net that reaches an input pin whose LEF states no gate area.

The top's figures take the partition's pins from the partition's LEF as the top's database holds it, and that LEF is an input of the top's flow, so new partition figures rebuild the top from scan insertion. In the release 1.0 top the partition's abstract had no figures, but no signal pin of the top reaches a partition pin, so the top's figures are complete.

Outline and pins
----------------

Both levels are rectangles with every signal pin on the die edge. The figures below are those of the current floorplan as its scripts place them. Run 014, whose views are the latest built, still has the first floorplan: a top of 3420 x 1859.76 um and a partition of 1650.24 x 740.88 um with a 50 um control-pin field and every pin on every track.

.. list-table:: ``lpm_top``, 3477.6 x 1859.76 um
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - place (from the die's lower left corner)
   * - west
     - ``lkp_``, ``apb_``, ``presetn``
     - 132
     - Metal3
     - y = 788.68 to 1071.08 um, the central band's height less 10 um at each end
   * - west
     - ``pclk``
     - 1
     - Metal3
     - y = 929.88 um, the middle of the band, with 2 um clear on each side
   * - east
     - ``res_``
     - 49
     - Metal3
     - y = 788.68 to 1071.08 um
   * - north
     - ``host_``, ``rst_n``
     - 69
     - Metal2, Metal4
     - x = 1720.80 to 1756.80 um, every track (0.48 um) of the centre channel outside the clock pin's clear strip, alternately Metal2 and Metal4 from ``host_valid`` and ``host_data[0]`` in the west to ``host_ready`` and ``rst_n`` in the east
   * - north
     - ``clk``
     - 1
     - Metal4
     - x = 1738.56 um, the middle of the centre channel, with 2 um clear on each side
   * - south
     - ``scan_``, ``test_mode``
     - 20
     - Metal2, Metal4
     - x = 1720.88 to 1756.72 um
   * - north, south
     - ``VDD``, ``VSS`` taps
     - 2 pins of 10 ports
     - TopMetal2
     - from the die edge over the supply ring, see `Power`_

.. list-table:: ``lpm_level``, 1679.04 x 740.88 um
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - place (from the partition's lower left corner, before its orientation)
   * - west
     - ``in_``
     - 75
     - Metal3
     - y = 339.36 to 401.52 um at the band's centre, every second track (0.84 um), in the order ``valid``, ``active``, ``key``, ``array``, ``best``, ``default``, ``subtree``, ``version``, ``tag``, lowest bit first
   * - east
     - ``out_``
     - 75
     - Metal3
     - each bit at exactly the height of the same ``in_`` bit
   * - south
     - ``rst_n``, ``level_id``, ``wr_``, ``fence_``, ``stat_``, ``bist_``, ``scan_``
     - 139
     - Metal2, Metal4
     - control-pin field x = 794.28 to 884.44 um (the 100 um column gap less 5 um at each side), every second track (0.96 um)
   * - south
     - ``clk``
     - 1
     - Metal4
     - x = 839.04 um, the field's centre, with 2 um clear on each side
   * - face
     - ``VDD``, ``VSS``
     -
     - TopMetal1
     - straps 4 um wide over the full height, VSS centred at x = 28.0 um and every 75.6 um after, VDD 37.8 um east of each VSS strap

The top places ``u_level2`` and ``u_level3`` in the north row in orientation R0, and ``u_level5`` and ``u_level4`` in the south row in R180, so that every control-pin field faces the central band. The top places no cell within 18.9 um (five rows) in front of a control-pin field, over the field and 10 um beyond it on each side.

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

The block's timing assumes 0.25 ns of setup and 0.05 ns of hold uncertainty at its clock pins, and 5% of on-chip variation on cells and nets. Both clocks must run during a reset and its release, because the resets are released through synchronizers and the APB side must see a core reset. Either clock may be stopped while no APB transfer is open and no reset is asserted or being released. Memory BIST runs on ``clk`` at full speed.

Port timing
-----------

Each port is sampled or driven by a register close to its pin. The chip may use the time given below outside the block, measured from the mean clock arrival at the block's registers of that port's clock. The rest of the period, less 0.25 ns of uncertainty, is used inside. The hold budget of every port is 0 ns. The block assumes that each input is driven by an sg13g2_buf_2 and that each output drives 20 fF. The result port has no back-pressure, so the receiver must take a result in any cycle in which ``res_valid`` is high. ``lkp_ready`` and ``host_ready`` depend on no input of the same cycle.

.. list-table:: ``lpm_top`` port budgets
   :header-rows: 1

   * - ports
     - modes
     - clock, period
     - outside
     - inside
   * - ``lkp_valid``, ``lkp_dst``, ``lkp_tag``, ``lkp_ready``
     - all
     - ``clk``, 8.695 ns
     - 3.3 ns
     - 5.145 ns
   * - ``res_``
     - all
     - ``clk``, 8.695 ns
     - 3.75 ns
     - 4.695 ns
   * - ``host_valid``, ``host_data``, ``host_ready``
     - all
     - ``clk``, 8.695 ns
     - 4.6 ns
     - 3.845 ns
   * - ``apb_``
     - ``func``, ``bist``
     - ``pclk``, 20 ns
     - 10 ns
     - 9.75 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``func``, ``bist``
     - ``clk``, 8.695 ns
     - 4.6 ns
     - 3.845 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``func``, ``bist``
     - ``pclk``, 20 ns
     - 10 ns
     - 9.75 ns
   * - ``scan_``, ``test_mode``, ``apb_``
     - ``shift``
     - ``clk`` or ``pclk``, 50 ns
     - 10 ns
     - 39.75 ns

In ``shift`` the lookup, result and host ports keep their mission budgets at the 50 ns period. The resets are asserted asynchronously, and each is timed from its pin to its synchronizer within one ``clk`` period. The partition's ports face registers of the top or of the neighbouring partition across one channel. Its budgets matter to a user of the partition's views and are met inside the top.

.. list-table:: ``lpm_level`` port budgets
   :header-rows: 1

   * - ports
     - modes
     - outside
     - inside
   * - ``in_``, ``out_``, ``level_id``, ``wr_``, ``fence_``, ``stat_``, ``bist_``
     - all, at 8.695 ns
     - 5.9 ns
     - 2.545 ns
   * - ``rst_n``
     - all, at 8.695 ns
     - 2.5 ns
     - 5.945 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``, ``bist``
     - 5.9 ns
     - 2.545 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``shift``, at 50 ns
     - 10 ns
     - 39.75 ns

The port budgets above count from the mean clock arrival at the block's registers of each clock. The table gives that arrival, from the clock pin, as sign-off measured it on run 018 (the release run) in mode ``func``: its figures ``clock_arrival_CLOCK_MODE_CORNER_ns``, from which it times the budgets; the other modes agree within 3 ps. The last column is sign-off's ``port_skew_ns`` figure of the level. The chip's clock tree can balance its own registers at the block against these arrivals.

.. list-table:: Mean clock arrival, run 018
   :header-rows: 1

   * - level, clock
     - slow
     - typical
     - fast
     - port skew (level)
   * - ``lpm_top``, ``pclk``
     - 0.594 ns
     - 0.367 ns
     - 0.235 ns
     - 0.149 ns
   * - ``lpm_top``, ``clk``
     - 2.706 ns
     - 1.649 ns
     - 1.056 ns
     - 0.149 ns
   * - ``lpm_level``, ``clk``
     - 1.698 ns
     - 1.049 ns
     - 0.683 ns
     - 0.166 ns

Inside the top, the partitions' registers were clocked at most +0.173 ns (slow) and +0.108 ns (fast) after the mean arrival at the top's own registers on run 018, against a bar of 300 ps (``make check-clock-skew``, flat on the final netlists and SPEF).

Power
-----

The block has one supply, VDD at 1.2 V, and VSS. The supply enters at 20 taps on the top's ring, five per rail on its north side and five on its south side, on TopMetal2. The chip's grid must reach all 20 taps. Inside the block TopMetal2 carries power only, and signals route up to TopMetal1. The block's own static drop from the taps stays within 2% of 1.2 V at 1.25 times its peak power, so the chip's grid must hold the taps at the nominal supply. The peak power is that of back-to-back lookups with a rebuild and scrubbing running.

.. list-table:: Supply ring and taps, current floorplan
   :header-rows: 1

   * - item
     - value
   * - ring
     - VDD outside, VSS inside, each 4 um wide, 3 um apart and 3 um outside the core. The north and south sides are TopMetal2 and the east and west sides TopMetal1. The core lies 15.36 um inside the die's east and west edges and 15.12 um inside its north and south edges.
   * - taps
     - one supply pin per rail, ``VDD`` and ``VSS``, each with ten TopMetal2 ports that run 10 um wide from the die edge over the rail's ring side, five on the north edge and five on the south edge. The VDD taps are centred at one, three, five, seven and nine tenths of the VDD ring side's length, on a 10 nm grid, and every VSS tap lies 40 um east of a VDD tap.
   * - VSS tap exits
     - each VSS tap crosses the VDD ring side through a 16 um gap (3 um each side of the tap). Under the gap VDD runs on a TopMetal1 bridge, 5 um wide from the ring side's outer edge and 36 um long, joined to both ends of the cut ring side by ten TopVia2 cuts each. The eastmost bridges run on to 39.49 um, over a VDD TopMetal1 strap that would otherwise end 1.49 um from them. At 15 mA/um against TopMetal2's 16 mA/um, the bridge carries more than the 4 um ring side.
   * - partitions
     - every TopMetal1 supply strap of a partition gets a 5 um TopMetal2 strap of the top, from its row's die edge to the middle of the band

The abstract has one PIN per rail with its ten PORTs. Its TopMetal2 obstruction leaves each tap open from the die edge to the tap's inner end, with 2 um (the layer's spacing) clear on either side and beyond that end, so a TopMetal2 wire of the chip can reach every tap straight from the edge without crossing the other rail. ``make check-taps`` measures this on the final database and the abstract, and writes the table below. The boxes below are those that ``make check-taps`` wrote from release 1.1's final database (run 022), the same as the power grid stage's. Release 1.0's views have the earlier taps, as pins of their own behind an obstruction over the whole outline.

.. csv-table:: Supply taps, release 1.1's final database (run 022), written by check/taps.tcl
   :header: net, edge, layer, x0 (um), y0 (um), x1 (um), y1 (um)

   VDD, north, TopMetal2, 343.850, 1854.640, 353.850, 1859.760
   VSS, north, TopMetal2, 383.850, 1847.640, 393.850, 1859.760
   VDD, north, TopMetal2, 1038.820, 1854.640, 1048.820, 1859.760
   VSS, north, TopMetal2, 1078.820, 1847.640, 1088.820, 1859.760
   VDD, north, TopMetal2, 1733.800, 1854.640, 1743.800, 1859.760
   VSS, north, TopMetal2, 1773.800, 1847.640, 1783.800, 1859.760
   VDD, north, TopMetal2, 2428.780, 1854.640, 2438.780, 1859.760
   VSS, north, TopMetal2, 2468.780, 1847.640, 2478.780, 1859.760
   VDD, north, TopMetal2, 3123.750, 1854.640, 3133.750, 1859.760
   VSS, north, TopMetal2, 3163.750, 1847.640, 3173.750, 1859.760
   VDD, south, TopMetal2, 343.850, 0.000, 353.850, 5.120
   VSS, south, TopMetal2, 383.850, 0.000, 393.850, 12.120
   VDD, south, TopMetal2, 1038.820, 0.000, 1048.820, 5.120
   VSS, south, TopMetal2, 1078.820, 0.000, 1088.820, 12.120
   VDD, south, TopMetal2, 1733.800, 0.000, 1743.800, 5.120
   VSS, south, TopMetal2, 1773.800, 0.000, 1783.800, 12.120
   VDD, south, TopMetal2, 2428.780, 0.000, 2438.780, 5.120
   VSS, south, TopMetal2, 2468.780, 0.000, 2478.780, 12.120
   VDD, south, TopMetal2, 3123.750, 0.000, 3133.750, 5.120
   VSS, south, TopMetal2, 3163.750, 0.000, 3173.750, 12.120

.. list-table:: Power and static drop at sign-off, release 1.1 (run 022; workload's peak window, typical corner)
   :header-rows: 1

   * - level
     - power
     - drop on VDD, VSS
     - limit
   * - ``lpm_level``, fed at the top's 22 TopVia2 landings per rail on its TopMetal1 pins
     - 22.06 mW
     - 0.077%, 0.065%
     - 0.6%
   * - ``lpm_top``, its own cells and SRAMs and the four partitions
     - 130.02 mW
     - 0.513%, 0.508%
     - 1.0%

The top's sign-off counts each partition as a load of the power that the partition's own sign-off run gave, drawn at its supply pins, so the top's figure is the whole block's. The drops of the two levels add: at 1.25 times the peak power their sums are 0.738% (VDD) and 0.716% (VSS), against 2% of 1.2 V. runs/022-power-lpm_level.rst and runs/022-power-lpm_top.rst give the figures with the current density of every supply layer, and say what is estimated. Release 1.0's figures are in runs/018-power-lpm_level.rst and runs/018-power-lpm_top.rst.

Routing layers
--------------

The top leaves no layer free over its die. Its abstract obstructs Metal1 to TopMetal2, the kit's last metal, over the whole outline apart from the tap openings on TopMetal2, so chip wires route around the block. The partition leaves TopMetal2 free, and the top puts its supply straps there.

.. list-table::
   :header-rows: 1

   * - layer
     - ``lpm_level``
     - ``lpm_top``
     - over the top's outline
   * - Metal1
     - cell rails, signals
     - cell rails, signals
     - obstructed
   * - Metal2 to Metal4
     - signals, SRAM signal pins (Metal2) and supply pins (Metal4)
     - signals, SRAM pins
     - obstructed
   * - Metal5
     - signals (the read buses), supply straps across the banks
     - signals, supply straps across the top's SRAMs
     - obstructed
   * - TopMetal1
     - supply straps and the partition's supply pins
     - signals, supply straps, the ring's east and west sides
     - obstructed
   * - TopMetal2
     - free, taken by the top
     - power only: straps over the partitions, the ring's north and south sides, the taps
     - obstructed

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous, and the block synchronizes them itself. Either may be applied alone, and they may be released in either order. A core reset clears ``CTRL.ENABLE``, so the image must be loaded again after it. An APB reset alone leaves the image and every setting in place and does not disturb lookups. The minimum low times below are those of "Sancerre-LPM interface, Resets".

.. list-table:: Reset sequence
   :header-rows: 1

   * - step
     - chip
     - block
   * - assert
     - pulls ``rst_n`` or ``presetn`` or both low at any time, with ``clk`` and ``pclk`` running
     - ``rst_n`` clears every core register at once, ``lkp_ready`` and ``host_ready`` fall, and APB accesses end with ``apb_pslverr``. ``presetn`` clears the APB interface and abandons a transfer in progress.
   * - hold
     - keeps ``rst_n`` low for at least 10 ``clk`` and 4 ``pclk`` cycles, and ``presetn`` for at least 4 ``pclk`` cycles
     - the APB side sees the core reset within 3 ``pclk`` edges and withdraws its request
   * - release
     - raises either reset, in either order
     - each reset leaves its ``reset_sync`` after two edges of its clock. After a lone APB reset the APB side waits five ``pclk`` edges.
   * - first cycles
     - may start an APB access at once
     - ``lkp_ready`` and ``host_ready`` stay low for 3 ``clk`` cycles after ``rst_n`` rises. After a lone core reset, an APB access that starts within 3 ``pclk`` cycles after ``rst_n`` rises ends with ``apb_pslverr``.
   * - image
     - loads the image and sets ``CTRL.ENABLE`` (see `Loading an image`_)
     - ``lkp_ready`` rises once ``ENABLE`` is set

Test
----

``test_mode`` and ``scan_en`` must be held low in mission mode. Scan uses muxed-D flip-flops, and both clocks shift at 20 MHz. In scan test ``test_mode`` bypasses the reset synchronizers so that the tester controls the resets.

.. list-table:: Scan hook-up
   :header-rows: 1

   * - ports
     - clock
     - chain
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 7
     - ``clk``
     - a segment of the top, then chain k of ``u_level2`` to ``u_level5`` in turn, with a lockup latch at each partition's entry. Each partition chain holds 441 flip-flops, and the whole chains hold 2,129 to 2,131 flip-flops with 4 lockup latches (run 018).
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - the APB chain, 95 flip-flops (run 018)
   * - ``scan_en``
     - static
     - shift enable of every chain and test enable of every clock gate
   * - ``test_mode``
     - static
     - high throughout scan test

``make check-scan-lpm_top`` shifts every chain of the top's final netlist with the partitions' final netlists inside it (zero delay) and compares what comes out: on run 018 it passed with 17135 flip-flops on chains.

Memory BIST needs no test pin. It runs on ``clk`` at 115 MHz and is controlled over APB, and its timing is that of mode ``bist``. Software starts it, waits for it and reads its result as given under `Memory BIST`_. Inside the block, the controller at the top drives each partition's ``bist_`` bus, and every macro reports into one bit of ``BIST_RESULT``.

.. list-table:: BIST hook-up
   :header-rows: 1

   * - signal
     - hook-up
   * - ``CMD.BIST_START``, ``STATUS.BIST_BUSY``, ``STATUS.BIST_DONE``
     - start and progress, over APB
   * - ``BIST_RESULT``
     - 18 fail bits, one per macro: bits 0 to 15 the four banks of ``u_level2`` to ``u_level5``, bit 16 the root table, bit 17 the next-hop table
   * - ``CTRL.BIST_INVERT``
     - inverts the expected data, so that every bit must fail
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_bank``, ``bist_addr``, ``bist_data``, ``bist_expect``, ``bist_clear``
     - from the top's controller to all four partitions in parallel
   * - ``bist_fail[3:0]``
     - from each partition, sticky fail bits of its four banks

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

Lookups accepted before the empty pipeline slot that carries the root write use the old tree, and those accepted after it the new one. The block enforces the ordering and the hold after each commit itself, and the arrays and next-hop entries freed by the commit may be written again at once. Software keeps the map of free arrays and indexes and each subtree's version in its shadow copy. During a rebuild the block accepts at least 7 lookups in any 8 cycles.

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
