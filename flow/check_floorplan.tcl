# LEVEL and ODB name the block and its placed database; any miss ends with exit code 1
set level $::env(LEVEL)
source [file dirname [info script]]/$level/setup.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}
proc pass {text} {
  puts "ok    $text"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# targets; utilization binds the partition, the top's outline follows from its channels
set min_utilization 0.0
if {$level eq "lpm_level"} {
  set min_utilization 56.0
  set row_masters RM_IHPSG13_1P_512x64_c2_bm_bist
  set spec_max_layer Metal5
  set spec_supply_layer TopMetal1
  set orientations {
    g_bank?0?.* R0 g_bank?1?.* R0 g_bank?2?.* MX g_bank?3?.* MX
  }
  set pin_sides {
    in_* west out_* east clk south rst_n south level_id* south wr_* south fence_* south
    stat_* south bist_* south scan_* south
  }
} else {
  set row_masters lpm_level
  set spec_max_layer TopMetal1
  set spec_supply_layer TopMetal2
  set orientations {
    u_level2 R0 u_level3 R0 u_level4 R180 u_level5 R180 RM_IHPSG13_1P_256x64_c2_bm_bist R0
    RM_IHPSG13_1P_512x32_c2_bm_bist R0
  }
  set pin_sides {
    lkp_* west apb_* west pclk west presetn west res_* east host_* north clk north
    rst_n north scan_* south test_mode south
  }
}

# routing layers in the flow's settings and on the ports
if {$max_layer eq $spec_max_layer} {
  pass "signal routing up to $max_layer"
} else {
  miss "flow routes signals up to $max_layer, the specification allows $spec_max_layer"
}
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $spec_max_layer] getRoutingLevel]
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {[$layer getName] ne $spec_supply_layer} {
          miss "supply pin [$bterm getName] on [$layer getName], not $spec_supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $max_level} {
        miss "signal pin [$bterm getName] on [$layer getName], above $spec_max_layer"
      }
    }
  }
}
if {$supply_pins == 0} {
  miss "no supply pins"
} else {
  pass "$supply_pins supply pin shapes on $spec_supply_layer"
}

# macro orientation, by instance or master name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set expected ""
  foreach {pattern orientation} $orientations {
    if {[string match $pattern $name] || [string match $pattern [[$inst getMaster] getName]]} {
      set expected $orientation
    }
  }
  if {$expected eq ""} {
    miss "macro $name has no planned place"
  } elseif {[$inst getOrient] ne $expected} {
    miss "macro $name is [$inst getOrient], planned $expected"
  } else {
    pass "macro $name $expected"
  }
}

# The band lies between the two rows of macros and the channel between their two columns.
# West and east pins sit at band height, north and south pins at the channel.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band [list [$die yMin] [$die yMax]]
set channel [list [$die xMin] [$die xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $row_masters} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
    lset band 0 [expr {max([lindex $band 0], [$box yMax])}]
  } else {
    lset band 1 [expr {min([lindex $band 1], [$box yMin])}]
  }
  if {([$box xMin] + [$box xMax]) / 2 < $middle_x} {
    lset channel 0 [expr {max([lindex $channel 0], [$box xMax])}]
  } else {
    lset channel 1 [expr {min([lindex $channel 1], [$box xMin])}]
  }
}
puts [format "band %.2f to %.2f um, channel %.2f to %.2f um" {*}[lmap value [concat $band $channel] {um $value}]]

# pin sides: each signal pin on its planned edge, at band height or at the channel
set side_misses 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {$expected eq "" && [string match $pattern $name]} {
      set expected $side
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side ne $expected} {
    miss "pin $name on the $side edge, planned $expected"
    incr side_misses
  } elseif {$side in {west east} && ([$box yMin] < [lindex $band 0] || [$box yMax] > [lindex $band 1])} {
    miss "pin $name on the $side edge outside the band"
    incr side_misses
  } elseif {$side in {north south} && ([$box xMin] < [lindex $channel 0] || [$box xMax] > [lindex $channel 1])} {
    miss "pin $name on the $side edge outside the channel"
    incr side_misses
  }
}
if {$side_misses == 0} {
  pass "every signal pin on its planned edge, at the band or the channel"
}

# Control-pin field and clock pins: pins of the field on each vertical layer at least two tracks
# apart, so that a free track lies beside each, and no other pin within 2 um of a clock pin on
# its edge
if {$level eq "lpm_level"} {
  set field_edge south
  set clock_pins {clk}
} else {
  set field_edge ""
  set clock_pins {clk pclk}
}
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$side in {south north}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend edge_pins [list [$bterm getName] $side [$layer getName] $position [$layer getPitch]]
}
if {$field_edge ne ""} {
  set field_misses 0
  set field_count 0
  foreach layer_name {Metal2 Metal4} {
    set positions {}
    foreach pin $edge_pins {
      lassign $pin name side pin_layer position pitch
      if {$side eq $field_edge && $pin_layer eq $layer_name} {
        lappend positions [list $position $name $pitch]
      }
    }
    set positions [lsort -integer -index 0 $positions]
    incr field_count [llength $positions]
    for {set i 1} {$i < [llength $positions]} {incr i} {
      lassign [lindex $positions [expr {$i - 1}]] left left_name pitch
      lassign [lindex $positions $i] right right_name
      if {$right - $left < 2 * $pitch} {
        incr field_misses
        if {$field_misses <= 10} {
          miss [format "field pins %s and %s on %s are %.2f um apart, under two tracks" $left_name $right_name \
            $layer_name [um [expr {$right - $left}]]]
        }
      }
    }
    if {[llength $positions]} {
      set span [um [expr {[lindex $positions end 0] - [lindex $positions 0 0]}]]
      puts [format "field on %s: %d pins over %.1f um, %.2f pins per um" $layer_name [llength $positions] $span \
        [expr {$span > 0 ? [llength $positions] / $span : 0}]]
    }
  }
  if {$field_misses == 0} {
    pass "$field_count control-pin field pins at least two tracks apart on each layer"
  }
}
set clear_misses 0
foreach clock $clock_pins {
  set found ""
  foreach pin $edge_pins {
    if {[lindex $pin 0] eq $clock} {
      set found $pin
    }
  }
  if {$found eq ""} {
    miss "clock pin $clock not found"
    incr clear_misses
    continue
  }
  lassign $found clock_name clock_side clock_layer clock_position
  foreach pin $edge_pins {
    lassign $pin name side pin_layer position
    if {$name ne $clock && $side eq $clock_side && abs($position - $clock_position) < round(1.99 * $dbu)} {
      miss [format "pin %s is %.2f um from clock pin %s" $name [um [expr {abs($position - $clock_position)}]] $clock]
      incr clear_misses
    }
  }
}
if {$clear_misses == 0} {
  pass "clock pins [join $clock_pins {, }] with 2 um clear on their edges"
}

# lookup links: every in_ bit at the height of its out_ bit
if {$level eq "lpm_level"} {
  set heights {}
  foreach pin $edge_pins {
    lassign $pin name side pin_layer position
    if {[regexp {^(in|out)_(.*)$} $name -> direction bit]} {
      dict set heights $bit $direction $position
    }
  }
  set link_misses 0
  dict for {bit ends} $heights {
    if {![dict exists $ends in] || ![dict exists $ends out]} {
      miss "lookup bit $bit has no in_ or no out_ pin"
      incr link_misses
    } elseif {[dict get $ends in] != [dict get $ends out]} {
      incr link_misses
      if {$link_misses <= 10} {
        miss [format "in_%s and out_%s stand %.2f um apart in height" $bit $bit \
          [um [expr {abs([dict get $ends in] - [dict get $ends out])}]]]
      }
    }
  }
  if {$link_misses == 0} {
    pass "[dict size $heights] lookup bits with in_ and out_ at one height"
  }
}

# keep-outs: no standard cell under a macro or within the flow's keep-out around it
set halo_x [expr {round($keepout_x * $dbu) - 1}]
set halo_y [expr {round($keepout_y * $dbu) - 1}]
set macro_boxes {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set intruders 0
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![string match sg13g2_fill* $master_name] && ![string match sg13g2_decap* $master_name]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[$master isSequential] && ![string match sg13g2_*gcp* $master_name]} {
    incr flops
    if {[string match sg13g2_sdf* $master_name]} {
      incr scan_flops
    }
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro macro_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 10} {
        miss "[$inst getName] lies in the keep-out of $macro_name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs of [llength $macro_boxes] macros clear"
} elseif {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells in keep-outs"
}

# utilization: standard cells over the core less its macros
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2)" $utilization $cell_area $free_area]

# The target holds for the routed block. Before the tree, the placed area is scaled by the growth
# that the tree, port buffers, repair and antenna diodes gave from placement to the routed
# database in run 014 (312,213 to 373,277 um2, 19.6%), and the estimate may fall one point short.
set growth 1.196
set tolerance 1.0
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {!$tree_built} {
  set projected [expr {$utilization * $growth}]
  set figure [format "%s, %.1f%% estimated after routing" $figure $projected]
} else {
  set projected $utilization
}
if {$projected >= $min_utilization - $tolerance} {
  pass $figure
} else {
  miss "$figure, below $min_utilization%"
}

# scan: every flip-flop is a scan flop
if {$flops > 0 && $scan_flops == $flops} {
  pass "$scan_flops of $flops flip-flops are scan flops"
} else {
  miss "$scan_flops of $flops flip-flops are scan flops"
}

if {[llength $misses]} {
  puts "check_floorplan $level: [llength $misses] missed"
  exit 1
}
puts "check_floorplan $level: all targets met"
