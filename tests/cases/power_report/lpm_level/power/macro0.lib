/* hand-written head of an SRAM Liberty file for the self-test of check/power_report.py */
library(RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C) {
  cell(RM_IHPSG13_1P_512x64_c2_bm_bist) {
  }
}
