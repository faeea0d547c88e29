/* hand-written head of the partition's Liberty view for the self-test of check/power_report.py */
library (lpm_level_typ) {
  cell ("lpm_level") {
  }
}
