# A macro's view: the SRAM library's own, else the flow platform's copy. The platform's Liberty
# copies give the output pins' max_capacitance as 6.4e-14 under a picofarad unit, which stops
# repair, where the SRAM library has 0.064.
proc macro_view {name kind {corner slow}} {
  global platform_dir sram_dir sram_corner
  if {$kind eq "lef"} {
    set candidates [list $sram_dir/lef/$name.lef $platform_dir/lef/$name.lef]
  } else {
    set file ${name}_$sram_corner($corner).lib
    set candidates [list $sram_dir/lib/$file $platform_dir/lib/$file]
  }
  foreach path $candidates {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $name at the $corner corner"
}

# a hardened block's view, written by its own flow
proc block_view {name kind {corner slow}} {
  if {$kind eq "lef"} {
    set path build/$name/abstract/$name.lef
  } else {
    set path build/$name/abstract/${name}_$corner.lib
  }
  if {![file exists $path]} {
    error "$path is missing: run 'make abstract-$name' first"
  }
  return $path
}

# liberty for every corner, cells, SRAMs and hardened blocks
proc read_corner_libraries {} {
  global corners cell_lib macros blocks
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach name $macros {
      read_liberty -corner $corner [macro_view $name lib $corner]
    }
    foreach name $blocks {
      read_liberty -corner $corner [block_view $name lib $corner]
    }
  }
}

# Wire parasitics for estimates before extraction: the platform's per-layer values, with the
# layers of estimate_layer_rc replaced, and every value scaled by estimate_rc_scale.
# - A least-squares fit of each routed net's extracted capacitance to its wire length per layer
#   (flow/fit_rc.py) on the first full pass's final databases (runs/013) gave the partition
#   0.170, 0.184, 0.165 and 0.181 fF/um on Metal2 to Metal5, where the platform has 0.169,
#   0.183, 0.166 and 0.086, and the top 0.198 on Metal4, 0.218 on Metal5 and 0.125 on TopMetal1,
#   for which the platform has no value. Long nets run on the upper layers, so repair saw half
#   their load or less: a clock gate's enable, 616 um of it on Metal5, met its slew limit at an
#   estimated 71 fF and extracted at 198 fF. Each level's setup lists its fitted layers.
# - Sign-off's slow corner reads its extraction's maximum RC, about 11% above the nominal one
#   ('signoff help timing'), so every resistance and capacitance is scaled by 1.11.
set estimate_rc_scale 1.11
proc set_estimate_parasitics {} {
  global platform_dir estimate_layer_rc
  rename set_layer_rc platform_set_layer_rc
  rename set_wire_rc platform_set_wire_rc
  proc set_layer_rc {args} {scaled_rc platform_set_layer_rc $args}
  proc set_wire_rc {args} {scaled_rc platform_set_wire_rc $args}
  try {
    source $platform_dir/setRC.tcl
    foreach entry $estimate_layer_rc {
      lassign $entry layer resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  } finally {
    rename set_layer_rc {}
    rename set_wire_rc {}
    rename platform_set_layer_rc set_layer_rc
    rename platform_set_wire_rc set_wire_rc
  }
}

# one set_layer_rc or set_wire_rc call with the value after -capacitance or -resistance scaled
proc scaled_rc {command arguments} {
  global estimate_rc_scale
  set scaled {}
  set scale 0
  foreach word $arguments {
    if {$scale != 0} {
      set word [expr {$word * $scale}]
      set scale 0
    } elseif {$word in {-capacitance -resistance}} {
      set scale $estimate_rc_scale
    }
    lappend scaled $word
  }
  if {$scale != 0} {
    error "setRC call without a value after its last option: $arguments"
  }
  uplevel #0 [list $command {*}$scaled]
}

# Slew, capacitance and fanout repair with margins, since single routed nets exceed their
# estimates by more than the fit (its median error is 12%). A pin that the flow's mode holds
# constant passes no slew, so the pins of repair_free_pins (pin and value pairs) are freed while
# it runs: the macros' A_BIST_EN pins, where the mode is held.
proc repair_design_margins {} {
  global repair_free_pins
  foreach pin $repair_free_pins {
    unset_case_analysis [get_pins [lindex $pin 0]]
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach pin $repair_free_pins {
    set_case_analysis [lindex $pin 1] [get_pins [lindex $pin 0]]
  }
}

# Setup repair can string buffers one behind the other on a net and then leave the path
# failing: run 016's partition had 17 sg13g2_buf_1 in series, each driving only the next, about
# 2 ns on a P3 path into out_array[0]. Every such chain of three or more rebuffer cells is
# removed and the path repaired again without buffering. Returns the number removed.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,clone"
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  dict for {first second} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend names {*}$chain
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
    repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
  }
  puts "rebuffer chains: [llength $names] cells removed"
  return [llength $names]
}

# The flow works against one mode and stops on any constraint that matches nothing.
proc read_flow_constraints {} {
  global design flow_mode
  set ::sdc_file constraints/$design/$flow_mode.sdc
  tee -quiet -variable messages [list read_sdc $::sdc_file]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "$::sdc_file names objects that the design does not have"
  }

  # Scan enable is freed, so that repair buffers its net and later hold repair sees the shift
  # paths. It is static in every mode, so its own paths carry no setup requirement here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# open the previous stage's database with libraries and constraints
proc open_stage {odb} {
  global threads
  set_thread_count $threads
  read_corner_libraries
  read_db $odb
  set_estimate_parasitics
  read_flow_constraints
}

# standard-cell area in um2, macros left out
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {$area / double($dbu * $dbu)}]
}

# slack and size at the end of a stage
proc report_stage {stage} {
  global build_dir
  set path $build_dir/reports/$stage.rpt
  file mkdir [file dirname $path]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set internal_worst 1e30
  foreach path_end [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max] {
    set internal_worst [expr {min($internal_worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  set summary [format "%s: worst slack %.3f ns, tns %.2f ns, hold worst slack %.3f ns, register to register %.3f ns, cell area %.0f um2" \
    $stage $worst $total $hold $internal_worst [cell_area]]
  puts $summary
  set stream [open $path w]
  puts $stream $summary
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $path.max
  report_checks -from [all_registers] -to [all_registers] -path_delay max -digits 3 \
    -fields {slew cap fanout} >> $path.max
  report_checks -path_delay min -group_path_count 5 -digits 3 > $path.min
  report_tns -digits 3 >> $path
  report_wns -digits 3 >> $path
}

# technology, cells, SRAMs and hardened blocks
proc read_physical_views {} {
  global tech_lef cell_lef macros blocks
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $macros {
    read_lef [macro_view $name lef]
  }
  foreach name $blocks {
    read_lef [block_view $name lef]
  }
}

# instances of a master, sorted by name
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# port names that match a pattern, in one direction or both
proc port_names {pattern {direction any}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {$direction eq "any" || [string equal -nocase $direction [$bterm getIoType]]} {
      lappend found $name
    }
  }
  return $found
}

# a coordinate on the placement grid, rounded down
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Every timing endpoint is constrained. A scan data pin that no chain drives yet is left out,
# since the chains are stitched after global placement.
proc check_constrained_endpoints {} {
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set waiting 0
  set missed {}
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    if {[string match */SCD $name] && [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
      incr waiting
      continue
    }
    lappend missed $name
  }
  puts "unconstrained: [llength $missed], scan inputs waiting for their chain: $waiting"
  if {[llength $missed]} {
    error "unconstrained or unclocked: [lrange $missed 0 19]"
  }
}

# Macros lie inside the die on the manufacturing grid, fixed, and apart from each other.
proc check_macro_legality {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach {other other_box} $boxes {
      lassign $other_box u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  puts "macros checked: [expr {[llength $boxes] / 2}]"
  if {[llength $faults]} {
    error [join $faults "\n"]
  }
}

# Every supply pin is on a supply net of its kind, and each supply net reaches its pins.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supply pins off their net: [lrange $faults 0 19]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net grid is not connected"
    }
  }
}

# Repair builds a high-fanout tree from its smallest buffers, and timing repair leaves recovery
# paths alone, so every buffer below a reset root is set to one strong size.
proc size_fanout_tree {port_name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set sized 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        if {[$inst getMaster] ne $master} {
          $inst swapMaster $master
        }
        incr sized
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set nets $next
  }
  return $sized
}

# repair_tie_fanout gives every load a tie cell of its own. Loads are grouped here instead, in
# bands of four rows walked in alternate directions, with one tie cell for every group.
proc share_tie_cells {lib_port max_loads} {
  global row_height
  lassign [split $lib_port /] cell_name pin_name
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $cell_name]
  set band [expr {round(4 * $row_height * $dbu)}]
  set created 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set net [[$tie findITerm $pin_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $tie} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend loads [list $row $x $iterm]
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
      set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
      set new_net [odb::dbNet_create $block "[$net getName]_tie$created"]
      set new_tie [odb::dbInst_create $block $master "[$tie getName]_tie$created"]
      [$new_tie findITerm $pin_name] connect $new_net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set iterm [lindex $entry 2]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $new_net
      }
      $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $new_tie setPlacementStatus PLACED
      incr created
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  return $created
}

# Sign-off times the slow corner on 1.12 times the extracted capacitance and the fast corner on
# 0.88 times: the capacitance unit of its corner SPEFs, the kit flow's maximum and minimum RC.
# The flow reads its own extraction in the same way, so that its routed slack and the views' arcs
# answer to sign-off's. Where a sign-off run has left its corner SPEFs, their units must agree.
set spef_cap_unit {slow 1.12 typ 1 fast 0.88}

proc corner_cap_unit {corner} {
  global spef_cap_unit design
  set unit [dict get $spef_cap_unit $corner]
  foreach path [glob -nocomplain build/signoff/$design/parasitics/${corner}_*.spef] {
    set stream [open $path r]
    set header [read $stream 4000]
    close $stream
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $header -> signoff_unit]} {
      error "$path has no *C_UNIT line in its header"
    }
    if {$signoff_unit != $unit} {
      error "sign-off's $corner SPEF has a capacitance unit of $signoff_unit pF, the flow's table $unit"
    }
    puts "$corner capacitance unit $unit pF, as in $path"
  }
  return $unit
}

# a copy of a nominal SPEF with one corner's capacitance unit; returns the copy's path
proc corner_spef {nominal corner path} {
  set unit [corner_cap_unit $corner]
  set stream [open $nominal r]
  set text [read $stream]
  close $stream
  set line "*C_UNIT 1 PF\n"
  set at [string first $line $text]
  if {$at < 0 || $at > 4000} {
    error "$nominal has no '*C_UNIT 1 PF' line in its header"
  }
  set text [string replace $text $at [expr {$at + [string length $line] - 1}] "*C_UNIT $unit PF\n"]
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  return $path
}

# a nominal SPEF read at each of the flow's corners with that corner's capacitance unit
proc read_corner_spefs {nominal} {
  global corners
  foreach corner $corners {
    set path [file rootname $nominal]_$corner.spef
    read_spef -corner $corner [corner_spef $nominal $corner $path]
  }
}

# A single-size gate (sg13g2_o21ai_1 and most complex gates of the library have one size) that
# drives a long net cannot be sized up, and setup repair did not rebuffer it: on run 016's
# partition one such o21ai_1 drove 61 fF at global route and 81 fF routed (1.02 ns), twice on
# the worst path, and the window's clock-gate enables were driven at 1.9 ns (2.6 ns routed,
# over the Liberty limit). Every net whose driver is a logic gate (not a buffer, inverter or
# register, which sizing serves; macros and partitions neither) with a slow-corner output slew
# over max_slew_ns and a setup slack under max_slack_ns gets a buffer beside its driver, sized
# to the load. The loads then hang on a strong driver and the gate sees only the buffer's input.
# The session must have run detailed_placement, whose legaliser places the buffer. Returns the
# count.
proc buffer_weak_drivers {max_slew_ns max_slack_ns} {
  set block [ord::get_db_block]
  set count 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dly|sdf|df|dll|dlh|lgcp|slgcp|tie|antenna)} $master]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[get_property $pin slew_max] > $max_slew_ns && [get_property $pin slack_max] < $max_slack_ns} {
      lappend candidates [list $net $inst [get_property $pin slew_max]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net inst slew
    # the buffer by the load that it takes over, at the slow corner
    set cap [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
    if {$cap > 120} {
      set buffer sg13g2_buf_8
    } elseif {$cap > 50} {
      set buffer sg13g2_buf_4
    } else {
      set buffer sg13g2_buf_2
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell $buffer -net [$net getName] \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name weakdrv_[incr count]
  }
  puts "weak drivers buffered: $count"
  return $count
}
