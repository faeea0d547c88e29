.. run 025's supply report, written by check/power_report.py in the run's make signoff (make power-report)

lpm_top supply report
=====================

Made by check/power_report.py from the sign-off run in build/signoff/lpm_top (signoff 1.6d, verdict PASS, build/lpm_top/final.gds 3dcc354bb1a2) and the electromigration report build/check/em-lpm_top.rpt, with the partition's run in build/signoff/lpm_level (verdict PASS, build/lpm_level/final.gds 8d8db5436161).

Peak workload
-------------

Sign-off's power check counts the activity of the bench run ``test=workload`` from 156954 to 171276 ns (14322 ns), the bench's peak window, in mode ``func`` at corner ``typ_1p20V_25C``. 100% of 88634 pins are annotated, and the check's verdict is pass. The bench accepted 981 lookups per 1000 cycles during the rebuild.

.. list-table::
   :header-rows: 1

   * - power
     - at the peak (mW)
     - at 1.25 times the peak (mW)
   * - total
     - 130.39
     - 162.99
   * - in macros
     - 98.31
     - 122.89
   * - leakage
     - 0.0055
     - 0.0069

.. list-table::
   :header-rows: 1

   * - macro instance
     - model
     - power at the peak (mW)
   * - ``u_level2``
     - own sign-off run
     - 22.176
   * - ``u_level3``
     - own sign-off run
     - 22.176
   * - ``u_level4``
     - own sign-off run
     - 22.176
   * - ``u_level5``
     - own sign-off run
     - 22.176
   * - ``u_nexthop.u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C
     - 4.063
   * - ``u_root.u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C
     - 5.542

Static IR drop
--------------

Sign-off solves each rail at the peak power with ideal supplies at the taps (Supply taps) and judges it against the level's share of 1% of 1.2 V. The 1.25 times column scales the same solution, since the drop is linear in current.

.. list-table::
   :header-rows: 1

   * - rail
     - drop (mV)
     - drop (%)
     - share (%)
     - sign-off
     - at 1.25 x (%)
     - worst place (um)
   * - VDD
     - 6.600
     - 0.5503
     - 1
     - pass
     - 0.6878
     - ``clkbuf_6_20__f_clock_root_net_regs`` (1150.04, 956.792)
   * - VSS
     - 6.030
     - 0.5024
     - 1
     - pass
     - 0.6280
     - ``clkbuf_leaf_137_clock_root_net_regs`` (1187.48, 952.257)

The drops of the two levels add. Their sum at 1.25 times the peak must stay within 2% of 1.2 V (24.0 mV) on each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - top (%)
     - partition (%)
     - sum (%)
     - sum at 1.25 x (%)
     - limit (%)
     - result
   * - VDD
     - 0.5503
     - 0.0707
     - 0.6209
     - 0.7761
     - 2
     - within
   * - VSS
     - 0.5024
     - 0.0597
     - 0.5622
     - 0.7027
     - 2
     - within

Electromigration
----------------

check/em.py reads sign-off's current files of both rails, scales them by 1.25 and divides each supply segment's current by its width, and each via's by its cuts. The limit is 60% of the technology LEF's DC limit. Its verdict is PASS (342093 segments and vias at 1.25 x peak, worst Metal1 at 34.2% of 60% of the LEF limit).

.. list-table::
   :header-rows: 1

   * - layer
     - items
     - worst at 1.25 x peak
     - limit
     - of limit (%)
     - place (um)
   * - Metal1
     - 232232
     - 0.2053 mA/um (width 0.44 um)
     - 0.6 mA/um
     - 34.2
     - VDD (1741.93, 1062.18)
   * - Via1
     - 8183
     - 0.02017 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 8.4
     - VDD (336, 34.02)
   * - Via2
     - 8183
     - 0.02017 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 8.4
     - VDD (336.36, 34.02)
   * - Via3
     - 8183
     - 0.02017 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 8.4
     - VDD (336.36, 34.02)
   * - Via4
     - 9787
     - 0.02017 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 8.4
     - VDD (336.36, 34.02)
   * - Metal5
     - 1889
     - 0.03044 mA/um (width 2.2 um)
     - 1.2 mA/um
     - 2.5
     - VDD (411.96, 1005.99)
   * - TopVia1
     - 8669
     - 0.1008 mA/cut (1 cuts)
     - 0.84 mA/cut
     - 12.0
     - VDD (336.36, 34.02)
   * - TopMetal1
     - 9770
     - 1.753 mA/um (width 2 um)
     - 9 mA/um
     - 19.5
     - VDD (2460.84, 6.12)
   * - TopVia2
     - 37810
     - 1.329 mA/cut (2 cuts)
     - 6 mA/cut
     - 22.1
     - VDD (2433.24, 1856.64)
   * - TopMetal2
     - 17387
     - 2.127 mA/um (width 4 um)
     - 9.6 mA/um
     - 22.2
     - VDD (3113.64, 1856.64)

Not judged: 1536 items on Metal4 inside macros, 21824 items on TopMetal1 inside macros, 21811 items on Metal1 from rails into cells' supply pins.

Supply taps
-----------

The taps are the supply pins on TopMetal2 in the layout that sign-off read, and the sources are the feed points that its IR solution used (static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 10 points of power.sources).

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - taps
     - x of each tap (um)
     - y (um)
     - sign-off sources in them
   * - VDD
     - north
     - 5
     - 348.850, 1043.820, 1738.800, 2433.780, 3128.750
     - 1857.200
     - 5 of 5
   * - VDD
     - south
     - 5
     - 348.850, 1043.820, 1738.800, 2433.780, 3128.750
     - 2.560
     - 5 of 5
   * - VSS
     - north
     - 5
     - 388.850, 1083.820, 1778.800, 2473.780, 3168.750
     - 1853.700
     - 5 of 5
   * - VSS
     - south
     - 5
     - 388.850, 1083.820, 1778.800, 2473.780, 3168.750
     - 6.060
     - 5 of 5

Estimates
---------

* Power is computed at the corner ``typ_1p20V_25C`` alone, so leakage is that of its temperature and not of the 125 C junction rating.
* The SRAMs' supply currents are their Liberty models' access energies and leakage (RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C, RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C), drawn at the macros' supply pins. Nothing inside a macro is solved.
* Each partition is a load of 22.18 mW at its supply pins, the power that sign-off took from a run of the partition. Its pin shapes are part of the top's solution but lie inside its abstract, where em.py judges nothing. The partition's report judges its TopMetal1 straps and the grid below them, with the partition fed at the top's via landings.
* Sign-off's notes: activity comes from a run without cell delays, so glitch power is left out; activity is counted from 156954 to 171276 ns of the run's 176911; each lpm_level counts with the 22.18 mW of its own run; static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 10 points of power.sources.

Result
------

Every judged figure above is within its limit at 1.25 times the peak power. What was not judged or is estimated is listed with it.
