lpm_level supply report
=======================

Made by check/power_report.py from the sign-off run in build/signoff/lpm_level (signoff 1.6d, verdict PASS, build/lpm_level/final.gds d1e3cc30087f) and the electromigration report build/check/em-lpm_level.rpt. run 018, commit 755efb3

Peak workload
-------------

Sign-off's power check counts the activity of the bench run ``test=workload`` from 18070 to 52854 ns (34784 ns), the bench's peak window, in mode ``func`` at corner ``typ_1p20V_25C``. 100% of 59356 pins are annotated, and the check's verdict is pass.

.. list-table::
   :header-rows: 1

   * - power
     - at the peak (mW)
     - at 1.25 times the peak (mW)
   * - total
     - 22.06
     - 27.57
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
     - 1.342
   * - ``g_bank[3].u_bank.u_sram.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
     - 1.527

Static IR drop
--------------

Sign-off solves each rail at the peak power with ideal supplies and judges it against the level's share of 0.6% of 1.2 V. The 1.25 times column scales the same solution, since the drop is linear in current.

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
     - 0.762
     - 0.0635
     - 0.6
     - pass
     - 0.0794
     - ``hold7911`` (3.076, 314.055)
   * - VSS
     - 0.641
     - 0.0534
     - 0.6
     - pass
     - 0.0668
     - ``p1[7]_reg`` (78.663, 423.057)

Electromigration
----------------

check/em.py reads sign-off's current files of both rails, scales them by 1.25 and divides each supply segment's current by its width, and each via's by its cuts. The limit is 60% of the technology LEF's DC limit. Its verdict is PASS (204384 segments and vias at 1.25 x peak, worst Metal1 at 31.4% of 60% of the LEF limit).

.. list-table::
   :header-rows: 1

   * - layer
     - items
     - worst at 1.25 x peak
     - limit
     - of limit (%)
     - place (um)
   * - Metal1
     - 178197
     - 0.1885 mA/um (width 0.44 um)
     - 0.6 mA/um
     - 31.4
     - VDD (133.85, 313.74)
   * - Via1
     - 2050
     - 0.009262 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.9
     - VDD (65.555, 404.46)
   * - Via2
     - 2050
     - 0.009262 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.9
     - VDD (65.8, 404.46)
   * - Via3
     - 2050
     - 0.009262 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.9
     - VDD (65.8, 404.46)
   * - Via4
     - 7490
     - 0.009262 mA/cut (10 cuts)
     - 0.24 mA/cut
     - 3.9
     - VDD (65.8, 404.46)
   * - Metal5
     - 5960
     - 0.00954 mA/um (width 2.2 um)
     - 1.2 mA/um
     - 0.8
     - VDD (443.8, 562.99)
   * - TopVia1
     - 2890
     - 0.02316 mA/cut (4 cuts)
     - 0.84 mA/cut
     - 2.8
     - VDD (65.8, 404.46)
   * - TopMetal1
     - 3697
     - 9.375e-08 mA/um (width 4 um)
     - 9 mA/um
     - 0.0
     - VDD (1426.6, 65)

Not judged: 5440 items on Metal4 inside macros, 24392 items on Metal1 from rails into cells' supply pins. The pin shapes on TopMetal1 are this run's ideal supply, so the current along them is not solved here.

Supply taps
-----------

The partition has no taps of its own. Sign-off feeds VDD over its 22 pin shapes on TopMetal1 and VSS over its 22 pin shapes on TopMetal1, as ideal supplies, and the top's report covers the taps that feed them.

Estimates
---------

* Power is computed at the corner ``typ_1p20V_25C`` alone, so leakage is that of its temperature and not of the 125 C junction rating.
* The SRAMs' supply currents are their Liberty models' access energies and leakage (RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C), drawn at the macros' supply pins. Nothing inside a macro is solved.
* Sign-off's notes: activity comes from a run without cell delays, so glitch power is left out; activity is counted from 18070 to 52854 ns of the run's 70785.4; static, with ideal supplies: VDD over its 22 pin shapes on TopMetal1; VSS over its 22 pin shapes on TopMetal1.

Result
------

Every judged figure above is within its limit at 1.25 times the peak power. What was not judged or is estimated is listed with it.
