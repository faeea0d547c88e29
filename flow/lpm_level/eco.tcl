source [file dirname [info script]]/setup.tcl
source $flow_dir/lpm_level/chains.tcl
source $flow_dir/lpm_level/clocks.tcl
source $flow_dir/eco_route.tcl
set ::clock_tree_built 1
open_stage $build_dir/routed.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTE_ECO=1 repairs timing, slew, capacitance and antennas on the routed wires and routes the
# touched, marker and non-default-rule nets again; the router then checks the whole database
# again, which takes as long as its first passes. Its first form left clock nets open, and the
# present form has not yet been seen to end, so by default the stage keeps the routed database
# with its markers.
if {![info exists ::env(ROUTE_ECO)] || $::env(ROUTE_ECO) ne "1"} {
  puts "ECO skipped (ROUTE_ECO is not 1): markers of the route stage kept"
  file copy -force $build_dir/reports/route_drc.rpt $build_dir/reports/eco_drc.rpt
} else {
  # timing of the routed wires, extracted in a session of its own (see extract_routed.tcl)
  set ::env(DESIGN) $design
  exec openroad -no_init -no_splash -exit -threads $threads $flow_dir/extract_routed.tcl \
    > $build_dir/logs/extract_routed.log 2>@1
  read_corner_spefs $build_dir/reports/routed.spef
  report_stage routed

  # Repair on the extracted wires. Detailed routing lengthened some nets well past their global
  # route (a clock gate's enable reached 0.18 pF and a 2.6 ns slew), so slew and capacitance
  # come first. The registered BIST enable is a constant in the flow's mode, yet it drives all
  # four banks.
  eco_repair_timing $fill_cells 0.15 0.08 {{bist_en_q_reg/Q 0}}
  eco_route $build_dir/reports/route_drc.rpt $build_dir/reports/eco_drc.rpt $fill_cells
}
check_antennas -report_file $build_dir/reports/antenna.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/final.spef
read_corner_spefs $build_dir/reports/final.spef
report_stage final
report_clock_skew -digits 3
report_bank_skew $build_dir/reports/final_bank_skew.rpt
