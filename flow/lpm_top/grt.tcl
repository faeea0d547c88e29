source [file dirname [info script]]/setup.tcl
source $flow_dir/lpm_top/clocks.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# Buses that reach several partitions get a driver beside each partition's pins, so that every
# branch leaves the band straight into its partition. One net along the partitions' edges would
# run in the edge's routing cells, which the partitions fill. Constant pins get a tie cell each.
# Beside a control-pin field they stand beyond the floorplan's five clear rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set step [expr {round($row_height * $dbu)}]
set field_steps 6

# the rows beyond each field's clear strip open for the branch buffers and diodes
set strip [expr {5 * $step}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set edge_above 0
  foreach partition [instances_of lpm_level] {
    if {[[[$block findInst $partition] getBBox] yMin] == $y1} {
      set edge_above 1
    }
  }
  odb::dbBlockage_destroy $blockage
  if {$edge_above} {
    odb::dbBlockage_create $block $x0 [expr {$y1 - $strip}] $x1 $y1
  } else {
    odb::dbBlockage_create $block $x0 $y0 $x1 [expr {$y0 + $strip}]
  }
}
set branch_buffers 0
set branch_ties 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $blocks} {
      lappend partition_pins $iterm
    }
  }
  if {[llength $partition_pins] < 2} {
    continue
  }
  set tie {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach lib_port [list $tie_high $tie_low] {
      if {[[[$driver getInst] getMaster] getName] eq [lindex $lib_port 0]} {
        set tie $lib_port
      }
    }
  }
  foreach iterm $partition_pins {
    lassign [beside_pin $iterm $step $field_steps] x y
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength $tie]} {
      set placed [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie 0]] branch_tie_[incr branch_ties]]
      set tie_net [odb::dbNet_create $block branch_tie_net_$branch_ties]
      [$placed findITerm [lindex $tie 1]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
    } else {
      incr branch_buffers
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] \
        -buffer_name branch_buffer -net_name branch_net]
      set placed [$block findInst [get_full_name $buffer]]
    }
    $placed setLocation $x $y
    $placed setPlacementStatus PLACED
  }
  if {[llength $tie] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "partition branches: $branch_buffers buffers, $branch_ties tie cells"

# The partition's LEF gives each pin's gate and diffusion area as the partition's wiring joins them
# to the pin (a diffusion only where it is joined on the pin's own layer, see flow/lef_antenna.py),
# so the antenna check judges the top's wires into its inputs, and antenna repair puts a diode only
# where that check needs one. A top gate that a partition drives still gets a diode beside it: the driver's
# diffusion joins the top's wire only through the partition's pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set load_diodes 0
foreach partition [instances_of lpm_level] {
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      set inst [odb::dbInst_create $block $diode load_diode_[incr load_diodes]]
      $inst setLocation {*}[$load_inst getLocation]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
}
puts "diodes: $load_diodes at gates that partitions drive"
detailed_placement
global_connect
estimate_parasitics -placement

# The lookup chain runs up the 40 um margins, 75 bits beside each partition, and takes every
# upright track there, so only Metal2 and Metal3 keep room for pin access.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-$max_layer 0.0
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair at global route, routed again in place. The setup margin is 0.3 ns: sign-off read
# -0.543 ns where the flow's final report read -0.055 ns (run 013), before the flow read its
# extraction with sign-off's capacitance (see corner_spef). Weak drivers of long nets get a
# buffer first, as in the partition.
global_route -start_incremental
buffer_weak_drivers 0.7 1.0
repair_design_margins
repair_setup 0.3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# The incremental route detours some of the nets that repair touched through the crowded band
# centre, so repair runs once more on the new routes.
global_route -start_incremental
repair_design_margins
repair_setup 0.3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired_again

# Antennas by the technology's rules, on the global routes. Detailed routing lengthens them, and
# with a 10% margin 70 nets still broke the rule routed (run 012), and with 30% 103 nets, up to a
# ratio of 309.4 (run 013), so the margin is 50%.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
set input_diodes 0
foreach partition [instances_of lpm_level] {
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          incr input_diodes
        }
      }
    }
  }
}
puts "diodes on partition input nets after antenna repair: $input_diodes"
check_placement -verbose
global_connect

write_db $build_dir/global_route.odb
