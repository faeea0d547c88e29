# MODE is func, shift or bist, and SDC may name other constraints
source [file dirname [info script]]/flat_design.tcl

set mode [env_or MODE func]
set sdc [need_file [env_or SDC constraints/lpm_top/$mode.sdc]]
set report_dir [env_or REPORT_DIR build/check/flat]
file mkdir $report_dir

read_flat_constraints $sdc
check_parasitics

# The top's constraints hold the mode at its own macros' A_BIST_EN pins, so each partition's
# banks are held at theirs, as in the partition's own constraints. The BIST select registers'
# paths stay timed at both levels.
set partition_bist [dict get {func 0 shift 0 bist 1} $mode]
foreach partition $partitions {
  set bank_pins [get_pins $partition/*/A_BIST_EN]
  if {[llength $bank_pins] != 4} {
    error "$partition: [llength $bank_pins] bank macro A_BIST_EN pins, expected 4"
  }
  set_case_analysis $partition_bist $bank_pins
}

# slack of every path group, setup then hold
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend figures $check $worst $total
}
lassign $figures - setup_worst setup_total - hold_worst hold_total

set path $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $path.max
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $path.min

set summary [format "flat timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total]
set stream [open $path.rpt w]
puts $stream $summary
close $stream

if {$setup_worst > 1e6 || $hold_worst > 1e6} {
  puts "FAIL $summary: no constrained path"
  exit 1
}
if {$setup_worst < 0 || $hold_worst < 0} {
  puts "FAIL $summary"
  exit 1
}
puts "PASS $summary"
