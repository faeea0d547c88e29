source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
set_thread_count $threads
read_liberty $cell_lib($corner)
foreach name $macros {
  read_liberty [macro_view $name lib $corner]
}
foreach name $blocks {
  read_liberty [block_view $name lib $corner]
}
read_db $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The view's SPEF carries the corner's capacitance unit, as sign-off reads it (see corner_spef).
set nominal_spef $build_dir/reports/views_nominal_$corner.spef
file mkdir [file dirname $nominal_spef]
write_spef $nominal_spef
# extraction alone does not annotate the timer: the written file is read back
read_spef [corner_spef $nominal_spef $corner $views_dir/${design}_$corner.spef]
file delete $nominal_spef

# The clock ports get no driving cell in this copy, since write_timing_model would count it into
# every arc.
set stream [open constraints/$design/func.sdc]
set constraints [read $stream]
close $stream
if {![regsub -line {^(set_driving_cell .*)\[all_inputs\]$} $constraints {\1[all_inputs -no_clocks]} constraints]} {
  error "constraints/$design/func.sdc sets no driving cell on all inputs"
}
set sdc_copy $views_dir/func_$corner.sdc
set stream [open $sdc_copy w]
puts $stream $constraints
close $stream
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  set abstract_lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract_lef
  source $flow_dir/lpm_top/tap_openings.tcl
  file copy -force $build_dir/final.v $views_dir/$design.v
  file copy -force constraints/$design/func.sdc $views_dir/$design.sdc
}
