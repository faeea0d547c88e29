# Report of the BIST select registers' paths in the flat design, for one mode and corner: a run
# record, not a check. From the project's root, with MODE (func, shift or bist), CORNER (slow or
# fast), OUT (a folder), TOP_OUT and LEVEL_OUT (the sign-off runs' output folders):
#   sta -no_init -no_splash -threads 1 -exit runs/023-bist-paths.tcl
# It reads the flat design as check/flat_design.tcl does, applies the top's constraints of the
# mode and holds each partition's macro A_BIST_EN pins as that mode does, then gives for each
# select register the number of endpoints that it reaches and the worst setup (max) and hold
# (min) slack, and the slack of the paths from bist_en_reg to each partition's bist_en_q_reg.
source check/flat_design.tcl
set mode $::env(MODE)
read_flat_constraints constraints/lpm_top/$mode.sdc
set partition_bist [dict get {func 0 shift 0 bist 1} $mode]
foreach partition $partitions {
  set_case_analysis $partition_bist [get_pins $partition/*/A_BIST_EN]
}
set out $::env(OUT)/${mode}_$corner
set stream [open $out.txt w]
foreach {label from} [list top bist_en_reg/CLK stages u_nexthop.bist_en_q_reg/CLK \
    level2 u_level2/bist_en_q_reg/CLK level3 u_level3/bist_en_q_reg/CLK level4 u_level4/bist_en_q_reg/CLK level5 u_level5/bist_en_q_reg/CLK] {
  foreach side {max min} {
    set paths [find_timing_paths -from [get_pins $from] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    set worst_end ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "$mode $corner $side: no path from $from"
    }
    puts $stream [format "%s %s %s from %s: %d endpoints, worst slack %.3f at %s" $mode $corner $side $from [llength $paths] \
      $worst $worst_end]
  }
}
foreach partition $partitions {
  foreach side {max min} {
    set paths [find_timing_paths -from [get_pins bist_en_reg/CLK] -to [get_pins $partition/bist_en_q_reg/D] -path_delay $side]
    if {[llength $paths] != 1} {
      error "$mode $corner $side: [llength $paths] paths from bist_en_reg to $partition/bist_en_q_reg"
    }
    set path [lindex $paths 0]
    puts $stream [format "%s %s %s from bist_en_reg/CLK to %s/bist_en_q_reg/D: slack %.3f" $mode $corner $side \
      $partition [get_property $path slack]]
  }
}
close $stream
