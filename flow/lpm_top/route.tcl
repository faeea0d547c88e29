source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/global_route.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# fill without decap ahead of detailed routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's passes stop after the first ten, with the database saved: the markers that
# are left go to the ECO stage, which routes their nets again.
set route_end_iter 9
detailed_route -output_drc $build_dir/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $route_end_iter
write_db $build_dir/routed.odb
