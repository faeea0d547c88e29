source [file dirname [info script]]/setup.tcl
source $flow_dir/lpm_level/chains.tcl
source $flow_dir/lpm_level/clocks.tcl
open_stage $build_dir/place.odb
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer
set_dont_use $dont_use_cells

# scan chains by location; the partition holds no synchronizer, so no chain can end on one
stitch_scan_chains 8 sg13g2_sdf* scan_in* scan_out*

# a buffer at every port
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
detailed_placement

# Leaf clusters of eight at most, since the Liberty fanout limit of 8 binds the tree too. The
# tree gets no rule of its own here, and the upper levels get theirs after timing repair.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
puts "bank clock moves: [advance_bank_clocks 0.02]"
detailed_placement

# Port budgets count from the mean register clock arrival, so the constraints are read again
# now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree
report_clock_skew -digits 3
report_bank_skew $build_dir/reports/cts_tree_bank_skew.rpt

# setup, then hold at both corners
set cts_setup_margin_ns 0.1
set hold_margin_ns 0.05
repair_setup $cts_setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 40
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 3
set bank_lead [report_bank_skew $build_dir/reports/cts_bank_skew.rpt]
if {$bank_lead < 0} {
  error [format "a read-data register is clocked %.3f ns ahead of its bank" [expr {-$bank_lead}]]
}

# twice minimum width and spacing on the clock nets above the last buffer level
create_double_rule clock_double {Metal2 Metal3 Metal4 Metal5}
set rule [[ord::get_db_block] findNonDefaultRule clock_double]
set upper_nets 0
set leaf_nets 0
foreach entry [clock_tree_nets clk] {
  lassign $entry net leaf
  if {$leaf} {
    incr leaf_nets
  } else {
    $net setNonDefaultRule $rule
    incr upper_nets
  }
}
puts "clock nets: $upper_nets with the double rule, $leaf_nets leaf nets"
if {[clear_strap_columns clock_double TopMetal1 1.0] > 0} {
  error "double-rule clock cells remain under the supply straps"
}
check_placement -verbose

check_constrained_endpoints
check_supplies

write_db $build_dir/cts.odb
