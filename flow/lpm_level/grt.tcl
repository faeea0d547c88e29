source [file dirname [info script]]/setup.tcl
source $flow_dir/lpm_level/chains.tcl
source $flow_dir/lpm_level/clocks.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# The top's wire to an input pin is longer than any inside, and the abstract gives the top no gate
# area to judge it by. Every input gets a diode beside its port buffer.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block $diode port_diode_[incr port_diodes]]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
}
puts "input port diodes: $port_diodes"
detailed_placement
global_connect

# Metal2 and Metal3 carry most pin access, so they keep the most room, which shortens detailed
# routing. On run 013's tree, adjustments of 0.3 and 0.2 left Metal2 and Metal3 at 51% and 62% of
# their global capacity and Metal4 and Metal5 at 16% and 31%, and the router's last 40 markers
# stayed on Metal2; 0.4 and 0.3 move a tenth of that demand up with no overflow (1% more wire).
# 0.65 and 0.5, with 0.15 above, congested the clock nets, and higher cuts overflowed at the
# column gap.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$max_layer 0.1
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair at global route, routed again in place
# Margins: on run 013, global route read -0.021 ns after repair and sign-off -0.176 ns on the same
# paths, and hold fell from 0.097 ns here to -0.035 ns at sign-off, so setup has a 0.3 ns margin
# and hold 0.15 ns.
global_route -start_incremental
# Weak drivers first (see buffer_weak_drivers): on run 016's tree, global route read -0.098 ns
# after repair with an sg13g2_o21ai_1 at 61 fF twice on the worst path; with 81 such nets
# buffered it read +0.237 ns, for 0.1% more area.
buffer_weak_drivers 0.7 1.0
repair_design_margins
repair_setup 0.3
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired
write_db $build_dir/global_route.odb
