.. run 023's supply report, written by check/power_report.py in the run's make signoff (make power-report)

lpm_level supply report
=======================

Made by check/power_report.py from the sign-off run in build/signoff/lpm_level (signoff 1.6d, verdict PASS, build/lpm_level/final.gds 6df0bc2fa7eb) and the electromigration report build/check/em-lpm_level.rpt.

Peak workload
-------------

Sign-off's power check counts the activity of the bench run ``test=workload`` from 18070 to 52854 ns (34784 ns), the bench's peak window, in mode ``func`` at corner ``typ_1p20V_25C``. 100% of 59301 pins are annotated, and the check's verdict is pass.

.. list-table::
   :header-rows: 1

   * - power
     - at the peak (mW)
     - at 1.25 times the peak (mW)
   * - total
     - 22.18
     - 27.72
   * - in macros
     - 5.78
     - 7.23
   * - leakage
     - 0.0070
     - 0.0088

.. list-table::
   :header-rows: 1

   * - macro instance
     - model
     - power at the peak (mW)
   * - ``g_bank[0].u_bank.u_sram.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
     - 1.391
   * - ``g_bank[1].u_bank.u_sram.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
     - 1.524
   * - ``g_bank[2].u_bank.u_sram.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
     - 1.341
   * - ``g_bank[3].u_bank.u_sram.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
     - 1.527

Static IR drop
--------------

Sign-off solves each rail at the peak power with ideal supplies at the feed points given under Supply feed and judges it against the level's share of 0.6% of 1.2 V. The 1.25 times column scales the same solution, since the drop is linear in current.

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
     - 0.848
     - 0.0707
     - 0.6
     - pass
     - 0.0883
     - ``port_diode_56`` (1.2, 313.74)
   * - VSS
     - 0.717
     - 0.0597
     - 0.6
     - pass
     - 0.0747
     - ``output6989`` (1670.58, 332.334)

Electromigration
----------------

check/em.py reads sign-off's current files of both rails, scales them by 1.25 and divides each supply segment's current by its width, and each via's by its cuts. The limit is 60% of the technology LEF's DC limit. Its verdict is PASS (204229 segments and vias at 1.25 x peak, worst Metal1 at 32.2% of 60% of the LEF limit).

.. list-table::
   :header-rows: 1

   * - layer
     - items
     - worst at 1.25 x peak
     - limit
     - of limit (%)
     - place (um)
   * - Metal1
     - 178042
     - 0.1935 mA/um (width 0.44 um)
     - 0.6 mA/um
     - 32.2
     - VDD (62.925, 404.46)
   * - Via1
     - 2050
     - 0.008766 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.7
     - VDD (65.775, 404.46)
   * - Via2
     - 2050
     - 0.008766 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.7
     - VDD (65.8, 404.46)
   * - Via3
     - 2050
     - 0.008766 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.7
     - VDD (65.8, 404.46)
   * - Via4
     - 7490
     - 0.008766 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.7
     - VDD (65.8, 404.46)
   * - Metal5
     - 5960
     - 0.01544 mA/um (width 2.2 um)
     - 1.2 mA/um
     - 1.3
     - VDD (746.2, 562.99)
   * - TopVia1
     - 2890
     - 0.02192 mA/cut (4 cuts)
     - 0.84 mA/cut
     - 2.6
     - VDD (65.8, 404.46)
   * - TopMetal1
     - 3697
     - 0.2408 mA/um (width 4 um)
     - 9 mA/um
     - 2.7
     - VDD (65.8, 365)

Not judged: 5440 items on Metal4 inside macros, 24396 items on Metal1 from rails into cells' supply pins. The TopMetal1 row holds the partition's supply straps, which are its pins and carry their current along the pin to the feed points.

Supply feed
-----------

The partition has no taps of its own. The top joins its TopMetal2 straps to the partition's TopMetal1 supply pins by TopVia2 arrays, and the partition is fed where they land: one point at the centre of each array, in the partition's coordinates, from u_level2 (R0), 22 points on VDD and 22 on VSS. check/partition_feed.py found them on the top's final database and holds the configuration's sources to them (PASS u_level2 lands 22 VDD, 22 VSS arrays on the partition's pins, 44 committed sources, 0 misses). u_level3, u_level4, u_level5 give the same points.

.. list-table::
   :header-rows: 1

   * - placement
     - orientation
     - VDD points (pins fed)
     - VSS points (pins fed)
     - cuts per rail
   * - ``u_level2``
     - R0
     - 22 (22 of 22)
     - 22 (22 of 22)
     - 8316, 8316
   * - ``u_level3``
     - R0
     - 22 (22 of 22)
     - 22 (22 of 22)
     - 8316, 8316
   * - ``u_level4``
     - R180
     - 22 (22 of 22)
     - 22 (22 of 22)
     - 8316, 8316
   * - ``u_level5``
     - R180
     - 22 (22 of 22)
     - 22 (22 of 22)
     - 8316, 8316

With this feed the partition's drop is 0.848 mV (0.0707%) on VDD and 0.717 mV (0.0597%) on VSS, and the TopMetal1 straps' worst density at 1.25 times the peak is 0.2408 mA/um, 2.7% of the derated limit of 9 mA/um, at VDD (65.8, 365).

Estimates
---------

* Power is computed at the corner ``typ_1p20V_25C`` alone, so leakage is that of its temperature and not of the 125 C junction rating.
* The SRAMs' supply currents are their Liberty models' access energies and leakage (RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C), drawn at the macros' supply pins. Nothing inside a macro is solved.
* Every TopVia2 array covers its pin from end to end, but its feed point stands at the array's centre. The point draws the whole pin's current through half the pin, so the drop and the straps' density are upper bounds of what the arrays give.
* Sign-off's notes: activity comes from a run without cell delays, so glitch power is left out; activity is counted from 18070 to 52854 ns of the run's 70785.4; static, with ideal supplies: VDD at the 22 points of power.sources; VSS at the 22 points of power.sources.

Result
------

Every judged figure above is within its limit at 1.25 times the peak power. What was not judged or is estimated is listed with it.
