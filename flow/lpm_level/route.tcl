source [file dirname [info script]]/setup.tcl
source $flow_dir/lpm_level/chains.tcl
source $flow_dir/lpm_level/clocks.tcl
set ::clock_tree_built 1
open_stage $build_dir/global_route.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# Antennas, then fill without decap ahead of detailed routing. Repair works on the global routes,
# which detailed routing lengthens: with a 10% margin 24 nets still broke the rule routed, at a
# ratio up to 285 against 200 (run 011), and with 30% 16 nets, up to 256.6 (run 013), so the
# margin is 50%.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The router's passes stop after the first thirteen, with the database saved: the markers that
# are left go to the ECO stage, which routes their nets again. In the uncapped run of this
# database, passes 0 to 12 took 100 minutes to 72 markers and the next 19 took 60 more to 3.
set route_end_iter 13
detailed_route -output_drc $build_dir/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $route_end_iter
write_db $build_dir/routed.odb
