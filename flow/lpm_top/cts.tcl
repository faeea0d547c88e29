source [file dirname [info script]]/setup.tcl
source $flow_dir/lpm_level/chains.tcl
source $flow_dir/lpm_level/clocks.tcl
source $flow_dir/lpm_top/chains.tcl
source $flow_dir/lpm_top/clocks.tcl
open_stage $build_dir/place.odb
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer
set_dont_use $dont_use_cells

# scan chains by location, with lockup latches ahead of the partitions
set partitions {u_level2 u_level3 u_level4 u_level5}
stitch_top_chains $partitions {*.meta_reg *.stage?0?_reg}

# the latches' resets join the tie-high nets, which serve eight loads at most
share_tie_cells [join $tie_high /] 8

# a buffer at every port
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
detailed_placement

# The core clock is rooted at the band's centre, so that the four partitions and both ends of
# the band are about equally far from it. The port's wire down the centre channel is buffered
# after the tree is built.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_box [band_box $partitions]
lassign $band_box band_x0 band_y0 band_x1 band_y1
set root_x [expr {($band_x0 + $band_x1) / 2}]
set root_y [expr {($band_y0 + $band_y1) / 2}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root]
set port_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clock_root_net]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] ni $blocks} {
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
$root setLocation [expr {round($root_x)}] [expr {round($root_y)}]
$root setPlacementStatus PLACED
detailed_placement
puts [format "core clock root at %.1f %.1f um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# The partitions are balanced by the insertion delay of their views. A view written before the
# partition's tree has one unbuffered clock net and timing arcs for an ideal clock, so its pins
# are then balanced like the top's own registers.
set insertion [view_insertion_delay [block_view lpm_level lib slow] clk]
if {$insertion eq ""} {
  set insertion 0.0
  puts "partition view has no clock tree: balanced as a register"
} else {
  puts [format "partition insertion delay from its slow view: %.3f ns" $insertion]
}

# Leaf clusters of eight at most, since the Liberty fanout limit of 8 binds the tree too. The
# tree gets no rule of its own here, and the upper levels get theirs after timing repair.
set apb_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [list clock_root_net [$apb_net getName]] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
puts "clock fanout splits: [split_clock_fanout clock_root_net 8] core, [split_clock_fanout [$apb_net getName] 8] APB"
detailed_placement
estimate_parasitics -placement

# The partitions' clock pins stay off the tree while it is built, since each is a load of its own
# that no leaf cluster should share. They are hung on it now.
hang_partition_clocks $partitions clock_root_net $insertion

# Port budgets count from the mean register clock arrival, so the constraints are read again
# now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree
report_clock_skew -digits 3
report_partition_balance $partitions $insertion $build_dir/reports/cts_tree_balance.rpt

# setup, then hold at both corners. On run 013 setup stood at +0.069 ns after this repair with
# a 0.1 ns margin and at -0.855 ns at global route, where repair stopped at -0.334 ns on the fence
# table's version lookups; the placement's wire estimate reads about 0.9 ns short there, so the
# margin is 0.6 ns while cells can still move.
set cts_setup_margin_ns 0.6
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
report_partition_balance $partitions $insertion $build_dir/reports/cts_balance.rpt

# twice minimum width and spacing on the clock nets above the last buffer level
create_double_rule clock_double {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set rule [$block findNonDefaultRule clock_double]
set upper_nets 0
set leaf_nets 0
foreach root_name [list clk [$apb_net getName]] {
  foreach entry [clock_tree_nets $root_name] {
    lassign $entry net leaf
    if {$leaf} {
      incr leaf_nets
    } else {
      $net setNonDefaultRule $rule
      incr upper_nets
    }
  }
}
puts "clock nets: $upper_nets with the double rule, $leaf_nets leaf nets"

check_top_endpoints [block_view lpm_level lib slow]
check_supplies

write_db $build_dir/cts.odb
