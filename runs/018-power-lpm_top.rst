lpm_top supply report
=====================

Made by check/power_report.py from the sign-off run in build/signoff/lpm_top (signoff 1.6d, verdict PASS, build/lpm_top/final.gds 7e017124b2f8) and the electromigration report build/check/em-lpm_top.rpt, with the partition's run in build/signoff/lpm_level (verdict PASS, build/lpm_level/final.gds d1e3cc30087f). run 018, commit 755efb3

Peak workload
-------------

Sign-off's power check counts the activity of the bench run ``test=workload`` from 156954 to 171276 ns (14322 ns), the bench's peak window, in mode ``func`` at corner ``typ_1p20V_25C``. 100% of 88835 pins are annotated, and the check's verdict is pass. The bench accepted 981 lookups per 1000 cycles during the rebuild.

.. list-table::
   :header-rows: 1

   * - power
     - at the peak (mW)
     - at 1.25 times the peak (mW)
   * - total
     - 130.05
     - 162.56
   * - in macros
     - 97.84
     - 122.30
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
     - 22.059
   * - ``u_level3``
     - own sign-off run
     - 22.059
   * - ``u_level4``
     - own sign-off run
     - 22.059
   * - ``u_level5``
     - own sign-off run
     - 22.059
   * - ``u_nexthop.u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C
     - 4.064
   * - ``u_root.u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C
     - 5.538

Static IR drop
--------------

Sign-off solves each rail at the peak power with ideal supplies and judges it against the level's share of 1% of 1.2 V. The 1.25 times column scales the same solution, since the drop is linear in current.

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
     - 6.390
     - 0.5326
     - 1
     - pass
     - 0.6657
     - ``clkbuf_6_20__f_clock_root_net_regs`` (830.357, 955.887)
   * - VSS
     - 5.990
     - 0.4993
     - 1
     - pass
     - 0.6241
     - ``clkbuf_leaf_87_clock_root_net_regs`` (1150.52, 952.257)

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
     - 0.5326
     - 0.0635
     - 0.5961
     - 0.7451
     - 2
     - within
   * - VSS
     - 0.4993
     - 0.0534
     - 0.5527
     - 0.6908
     - 2
     - within

Electromigration
----------------

check/em.py reads sign-off's current files of both rails, scales them by 1.25 and divides each supply segment's current by its width, and each via's by its cuts. The limit is 60% of the technology LEF's DC limit. Its verdict is PASS (341781 segments and vias at 1.25 x peak, worst Metal1 at 30.5% of 60% of the LEF limit).

.. list-table::
   :header-rows: 1

   * - layer
     - items
     - worst at 1.25 x peak
     - limit
     - of limit (%)
     - place (um)
   * - Metal1
     - 231991
     - 0.183 mA/um (width 0.44 um)
     - 0.6 mA/um
     - 30.5
     - VDD (1735.72, 1833.3)
   * - Via1
     - 8183
     - 0.01844 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 7.7
     - VDD (1042.56, 1825.74)
   * - Via2
     - 8183
     - 0.01844 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 7.7
     - VDD (1044.36, 1825.74)
   * - Via3
     - 8183
     - 0.01844 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 7.7
     - VDD (1044.36, 1825.74)
   * - Via4
     - 9787
     - 0.01844 mA/cut (5 cuts)
     - 0.24 mA/cut
     - 7.7
     - VDD (1044.36, 1825.74)
   * - Metal5
     - 1889
     - 0.0297 mA/um (width 2.2 um)
     - 1.2 mA/um
     - 2.5
     - VDD (411.96, 1005.99)
   * - TopVia1
     - 8669
     - 0.09221 mA/cut (1 cuts)
     - 0.84 mA/cut
     - 11.0
     - VDD (1044.36, 1825.74)
   * - TopMetal1
     - 9730
     - 1.249 mA/um (width 2 um)
     - 9 mA/um
     - 13.9
     - VDD (1044.36, 3.12)
   * - TopVia2
     - 37766
     - 1.249 mA/cut (2 cuts)
     - 6 mA/cut
     - 20.8
     - VDD (1044.36, 3.12)
   * - TopMetal2
     - 17400
     - 1.979 mA/um (width 4 um)
     - 9.6 mA/um
     - 20.6
     - VSS (1043.36, 1849.64)

Not judged: 1536 items on Metal4 inside macros, 21824 items on TopMetal1 inside macros, 21487 items on Metal1 from rails into cells' supply pins.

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
     - 1856.640
     - 5 of 5
   * - VDD
     - south
     - 5
     - 348.850, 1043.820, 1738.800, 2433.780, 3128.750
     - 3.120
     - 5 of 5
   * - VSS
     - north
     - 5
     - 354.450, 1046.620, 1738.800, 2430.980, 3123.150
     - 1849.640
     - 5 of 5
   * - VSS
     - south
     - 5
     - 354.450, 1046.620, 1738.800, 2430.980, 3123.150
     - 10.120
     - 5 of 5

Estimates
---------

* Power is computed at the corner ``typ_1p20V_25C`` alone, so leakage is that of its temperature and not of the 125 C junction rating.
* The SRAMs' supply currents are their Liberty models' access energies and leakage (RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C, RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C), drawn at the macros' supply pins. Nothing inside a macro is solved.
* Each partition is a load of 22.06 mW at its supply pins, the power that sign-off took from a run of the partition. Its pin shapes are part of the top's solution but lie inside its abstract, where em.py judges nothing, and its grid below the pins is judged in the partition's report.
* Sign-off's notes: activity comes from a run without cell delays, so glitch power is left out; activity is counted from 156954 to 171276 ns of the run's 176911; each lpm_level counts with the 22.06 mW of its own run; static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 10 points of power.sources.

Result
------

Every judged figure above is within its limit at 1.25 times the peak power. What was not judged or is estimated is listed with it.
