source [file dirname [info script]]/setup.tcl
source $flow_dir/eco_route.tcl
set ::clock_tree_built 1
open_stage $build_dir/routed.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTE_ECO=1 routes the marker nets of the route stage again. The router then checks the whole
# database afresh, which takes as long as its first passes, so by default the stage keeps the
# routed database with its markers.
if {![info exists ::env(ROUTE_ECO)] || $::env(ROUTE_ECO) ne "1"} {
  puts "ECO skipped (ROUTE_ECO is not 1): markers of the route stage kept"
  file copy -force $build_dir/reports/route_drc.rpt $build_dir/reports/eco_drc.rpt
} else {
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
