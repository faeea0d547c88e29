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

eco_repair_timing 0.1 0.05

eco_route $build_dir/reports/eco_drc.rpt $fill_cells
# diodes where the kit's deck would read the antenna ratio near its limit (see antenna_margin_diodes)
antenna_margin_diodes $build_dir/reports/antenna_margin.rpt [lmap name $macros {macro_view $name lef}] \
  [lmap name $blocks {block_view $name lef}] 200 5 $fill_cells $build_dir/reports/eco_drc.rpt
# the clock-rule spacing beside the wires that the stage routed (see eco_clock_spacing)
eco_clock_spacing $build_dir/reports/eco_drc.rpt $fill_cells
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
