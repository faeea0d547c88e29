source [file dirname [info script]]/setup.tcl
source $flow_dir/eco_route.tcl
set ::clock_tree_built 1
open_stage $build_dir/routed.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing of the routed wires, extracted in a session of its own (see extract_routed.tcl)
set ::env(DESIGN) $design
exec openroad -no_init -no_splash -exit -threads $threads $flow_dir/extract_routed.tcl \
  > $build_dir/logs/extract_routed.log 2>@1
read_corner_spefs $build_dir/reports/routed.spef
report_stage routed

# Repair, route and extract, repeated once more while the extracted result misses setup or
# hold. Repair cannot judge its own new buffers (EST-0027: their nets have no parasitics): in
# run 017 repair_design split the fence table's clear net with an sg13g2_buf_1 (fanout13851),
# which then drove 312 fF at 1.97 ns, and the final extraction read -0.755 ns where the routed
# one had read +0.110 ns. A second round repairs on that extraction, where the buffer's net has
# its wire.
define_process_corner -ext_model_index 0 X
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_repair_timing 0.1 0.05
  eco_route $build_dir/reports/eco_drc.rpt $fill_cells
  # the clock-rule spacing beside the wires that the stage routed (see eco_clock_spacing)
  eco_clock_spacing $build_dir/reports/eco_drc.rpt $fill_cells
  check_antennas -report_file $build_dir/reports/antenna.rpt

  # extracted timing at both corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/reports/final.spef
  read_corner_spefs $build_dir/reports/final.spef
  report_stage final
  set setup_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns" $round $setup_ns $hold_ns]
  if {$setup_ns >= 0 && $hold_ns >= 0} {
    break
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
report_clock_skew -digits 3
