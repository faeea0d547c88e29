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

# The ECO stage's repair_design cannot judge the buffers that it inserts (EST-0027: their nets
# have no parasitics) and picks the smallest. In run 017 it split the fence table's clear net,
# whose fanout the route stage's antenna diodes had taken over the Liberty's limit, with an
# sg13g2_buf_1 (fanout13851; the net had 8 gates and 2 diodes) that then drove 312 fF at
# 1.97 ns: the final extraction read -0.755 ns where the routed one read +0.110 ns. The two
# smallest buffers are left out here, and the delay cells too, since with the buffers alone left
# out it took an sg13g2_dlygate4sd3_1 (1.985 ns, -0.641 ns). Hold repair found nothing to do in
# both runs. A second round of repair on the first round's extraction was tried as well and
# stopped the detailed router on a diagonal wire at an output port (DRT-1010 on res_tag[5]).
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
  sg13g2_dlygate4sd3_1]
eco_repair_timing 0.1 0.05

# Repair can put a buffer between a partition input and the diode beside it. In run 018 it left
# partition_diode_99 alone on a slew buffer's output, so the pin of u_level2/scan_en lost its
# diode, and the kit's antenna deck read 253 on the buffer's input. Each such diode goes back to
# the net of the partition input nearest to it, and a buffer left without a load is removed.
set block [ord::get_db_block]
set partition_inputs {}
foreach partition [instances_of lpm_level] {
  foreach iterm [[$block findInst $partition] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend partition_inputs $iterm
    }
  }
}
set moved 0
set removed 0
foreach name [lsearch -all -inline [instances_of sg13g2_antennanp] partition_diode_*] {
  set inst [$block findInst $name]
  set diode_pin [$inst findITerm A]
  set net [$diode_pin getNet]
  set loads {}
  set on_pin 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_pin 1
    } elseif {[$iterm isInputSignal] && $iterm ne $diode_pin} {
      lappend loads $iterm
    }
  }
  if {$on_pin} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm $partition_inputs {
    lassign [$iterm getAvgXY] ok px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
  $diode_pin disconnect
  $diode_pin connect [$nearest getNet]
  lappend ::eco_nets [$nearest getNet]
  incr moved
  puts "[$inst getName] back on [[$nearest getNet] getName] ([[$nearest getInst] getName]/[[$nearest getMTerm] getName])"

  set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $net]
  if {[llength $loads]} {
    lappend ::eco_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [routable [$input getNet]]} {
        lappend ::eco_nets [$input getNet]
      }
    }
    puts "removed [$driver getName], which drove only the diode"
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
set ::eco_nets [lsort -unique $::eco_nets]
puts "partition diodes: $moved moved back to their pins, $removed buffers removed"
eco_route $build_dir/reports/eco_drc.rpt $fill_cells
# diodes where the kit's deck would read the antenna ratio near its limit (see antenna_margin_diodes)
antenna_margin_diodes $build_dir/reports/antenna_margin.rpt [lmap name $macros {macro_view $name lef}] 200 5 \
  $fill_cells $build_dir/reports/eco_drc.rpt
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
