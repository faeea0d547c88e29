# Routing ECO on a routed database: the nets that a repair touched lose their wires and are
# routed again, globally and then in detail. Every other wire is kept.

# cell, place and orientation of every instance, and the pins of every net, to find what a
# repair changed
proc placement_snapshot {} {
  set block [ord::get_db_block]
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    dict set snapshot net [$net getName] [net_pins $net]
  }
  return $snapshot
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc routable {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Signal nets on instances that are new, resized or moved since the snapshot, and nets whose
# pins changed. A removed buffer leaves its loads on the driver's net, whose old wires then no
# longer reach them.
proc touched_nets {snapshot} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot inst $name] && [dict get $snapshot inst $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[routable $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![routable $net] || [dict exists $nets $name]} {
      continue
    }
    if {![dict exists $snapshot net $name] || [dict get $snapshot net $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# Cells that the snapshot holds unchanged are LOCKED while the legaliser runs, so that only new
# and resized cells move; they are PLACED again after it.
proc legalize_changed {snapshot} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot inst $name]} {
      continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $snapshot inst $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalized with [llength $locked] unchanged cells locked"
}

# Repair setup, hold, slew and capacitance on the routed database. The incremental global route
# opens before the first edit, so that it follows every net that the repairs create or change;
# eco_route closes it. Fill comes out first so that new and resized cells can be placed, and
# goes back before the detailed route.
set ::eco_nets {}
set ::eco_open 0
set ::eco_unjudged_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc eco_repair_timing {setup_margin hold_margin} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  set ::eco_open 1
  remove_fillers

  # Slew, capacitance and setup repair here cannot judge the buffers that they insert
  # (EST-0027: their nets have no parasitics) and pick the smallest. In run 017 the top's stage
  # split the fence table's clear net, whose fanout the route stage's antenna diodes had taken
  # over the Liberty's limit, with an sg13g2_buf_1 (fanout13851; the net had 8 gates and 2
  # diodes) that then drove 312 fF at 1.97 ns: the final extraction read -0.755 ns where the
  # routed one read +0.110 ns. With the two smallest buffers left out it took an
  # sg13g2_dlygate4sd3_1 (1.985 ns, -0.641 ns), so the delay cells are left out as well. Hold
  # repair gets the delay cells back, since they are what it needs: in run 019 the partition's
  # stage mended 14 hold misses at SRAM data inputs (-0.003 ns) with 8 sg13g2_dlygate4sd3_1 on
  # short nets beside the pins, and the top's stage found none.
  set_dont_use [concat $::dont_use_cells $::eco_unjudged_cells]
  repair_design_margins
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap,buffer"
  unset_dont_use [lsearch -all -inline $::eco_unjudged_cells sg13g2_dlygate*]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::dont_use_cells
  legalize_changed $snapshot
  check_placement -verbose
  set ::eco_nets [touched_nets $snapshot]
  puts "timing repair touched [llength $::eco_nets] nets"
}

# Wire patches (RECT) of every routed net, by net name, read from a DEF written for the
# purpose: this OpenROAD's Tcl interface cannot decode them from the database.
proc wire_patches {def_path} {
  write_def $def_path
  set patches [dict create]
  set stream [open $def_path r]
  set in_nets 0
  set name ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> name
    set pattern {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (\S+) (\S+)(?: \S+)? \) RECT \( (\S+) (\S+) (\S+) (\S+) \)}
    if {[regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $stream
  file delete $def_path
  return $patches
}

# A routed net with the clock's non-default rule is held as special wiring, with every shape
# of its wire copied, while the router runs. This OpenROAD's router reads such a wire at the
# default width and as if no part of it were tapered, so it finds spacing markers on untouched
# clock nets (1,550 on the routed partition of run 014) and rewrites them, which left 235 of
# them open in run 012. Meanwhile the wire is detached, since the router rewrites every wire of
# a regular net, and the guides are kept aside (the router stops on a special net's guides,
# DRT-0218). The pins are disconnected too, since the router crashes writing access points for
# a special net's pins. The router keeps only the technology's spacing from special wiring, so
# new wires can come closer to a held net than its rule allows (13 places from 216 to 398 nm,
# against 420, on the partition of run 014), with the rule left on the net or lifted alike.
# Wire shapes are copied as stripes, which the router reads with flush ends; with no shape type
# it extends each end by half the width.
proc hold_net {net patches} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
  }
  set tech [ord::get_db_tech]
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
  $wire detach
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net setSpecial
  return [list $wire $guides $iterms]
}

proc release_net {net held} {
  lassign $held wire guides iterms
  $net destroySWires
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# detailed route of the nets whose wires are gone, with every routed clock-rule net held
proc eco_detailed_route {drc_out end_iter {extra_patches {}}} {
  set block [ord::get_db_block]
  set patches [wire_patches [file rootname $drc_out]_held.def]
  dict for {name boxes} $extra_patches {
    dict lappend patches $name {*}$boxes
  }
  set held {}
  foreach net [$block getNets] {
    if {![routable $net] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set net_patches {}
    if {[dict exists $patches [$net getName]]} {
      set net_patches [dict get $patches [$net getName]]
    }
    lappend held $net [hold_net $net $net_patches]
  }
  puts "clock-rule nets held: [expr {[llength $held] / 2}]"

  # pin_access reads the design afresh into the router, which otherwise keeps its own copy from
  # an earlier detailed route in the session, with the held nets of that round
  pin_access
  detailed_route -no_pin_access -output_drc $drc_out -save_guide_updates -verbose 1 -droute_end_iter $end_iter
  foreach {net entry} $held {
    release_net $net $entry
  }
  set markers [llength [regexp -all -inline {violation type:} [read_file $drc_out]]]
  puts "router markers: $markers"
  return $markers
}

proc read_file {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# signal nets named as a source of a marker in a detailed-route report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read_file $report]] {
    foreach token [split [string trim $sources] " "] {
      if {[string match "net:*" $token]} {
        set net [$block findNet [string range $token 4 end]]
        if {[routable $net]} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Diodes on the nets that break the antenna rule, judged on their detailed wires where they have
# them and on their global routes otherwise; the nets that get one lose their wires. Note that
# repair_antennas leaves wires drawn from the global route on every net that had none, which the
# router then takes as routed (3,228 markers and DRT-1231 on the partition), so those wires are
# destroyed again. Fill goes back before the detailed route, since every routed wire was drawn
# beside it.
proc eco_repair_antennas {margin fill_cells} {
  remove_fillers
  set snapshot [placement_snapshot]
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $margin -diode_only
  legalize_changed $snapshot
  filler_placement $fill_cells
  global_connect
  set nets [touched_nets $snapshot]
  destroy_wires [concat $nets $unrouted]
  global_route -end_incremental -allow_congestion
  return $nets
}

# The nets of the repairs lose their wires and are routed again. A net that detailed routing
# lengthened can break the antenna rule again, and a few markers can outlast every pass, so
# each later round puts in diodes while check_antennas finds a net and routes the nets of the
# markers again from scratch, with a detailed route of its own. The route stage's markers need
# no list: the router checks every wire in its first passes and repairs what it finds. Run
# 014's one marker (clk beside scan_in[5] at their ports) broke only the clock rule's spacing,
# and routing clk again there left a marker that no pass removed.
proc eco_route {drc_out fill_cells {end_iter 13} {rounds 2}} {
  if {!$::eco_open} {
    global_route -start_incremental
    remove_fillers
  }
  destroy_wires $::eco_nets
  global_route -end_incremental -allow_congestion
  set ::eco_open 0
  puts "nets routed again: [llength $::eco_nets]"
  set nets [eco_repair_antennas 20 $fill_cells]
  puts "antenna repair before routing: [llength $nets] nets routed again"
  set markers [eco_detailed_route $drc_out $end_iter]

  for {set round 1} {$round <= $rounds} {incr round} {
    set antenna_nets [check_antennas]
    if {$markers == 0 && $antenna_nets == 0} {
      break
    }
    set nets [marker_nets $drc_out]
    destroy_wires $nets
    set diode_nets [eco_repair_antennas 20 $fill_cells]
    puts "round $round: [llength $nets] marker nets and [llength $diode_nets] antenna nets routed again"
    set markers [eco_detailed_route $drc_out $end_iter]
  }
  check_placement -verbose
  return $markers
}

# Metal of a routed net's wire as {layer x0 y0 x1 y1 is_via}, via pads included
proc wire_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
        }
      }
    }
  }
  return $boxes
}

# Places where a signal net's metal stands closer to a clock-rule net's wire than the rule's
# spacing, as {clock layer other x0 y0 x1 y1 u0 v0 u1 v1}: the other net's box, then the clock
# wire's, in database units. The project's clock-width check judges the result on its own.
proc clock_spacing_misses {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cell [expr {10 * [$tech getDbUnitsPerMicron]}]
  set stub [expr {5 * [$tech getDbUnitsPerMicron]}]
  set index [dict create]
  set others {}
  foreach net [$block getNets] {
    if {![routable $net]} {
      continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
      lappend others $net
      continue
    }
    foreach box [wire_metal $net] {
      lassign $box layer x0 y0 x1 y1 is_via
      # pin stubs (a piece under the rule's width and at most 5 um long) have no rule to keep
      set narrow [expr {min($x1 - $x0, $y1 - $y0) < 2 * [[$tech findLayer $layer] getWidth]}]
      if {$is_via || ($narrow && max($x1 - $x0, $y1 - $y0) <= $stub)} {
        continue
      }
      for {set i [expr {$x0 / $cell - 1}]} {$i <= $x1 / $cell + 1} {incr i} {
        for {set j [expr {$y0 / $cell - 1}]} {$j <= $y1 / $cell + 1} {incr j} {
          dict lappend index $layer,$i,$j [list [$net getName] $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set misses {}
  foreach net $others {
    foreach box [wire_metal $net] {
      lassign $box layer x0 y0 x1 y1
      set need [expr {2 * [[$tech findLayer $layer] getSpacing]}]
      set near {}
      for {set i [expr {$x0 / $cell}]} {$i <= $x1 / $cell} {incr i} {
        for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
          if {[dict exists $index $layer,$i,$j]} {
            lappend near {*}[dict get $index $layer,$i,$j]
          }
        }
      }
      foreach clock_box [lsort -unique $near] {
        lassign $clock_box name u0 v0 u1 v1
        set dx [expr {max($u0 - $x1, $x0 - $u1, 0)}]
        set dy [expr {max($v0 - $y1, $y0 - $v1, 0)}]
        if {hypot($dx, $dy) < $need} {
          lappend misses [list $name $layer [$net getName] $x0 $y0 $x1 $y1 $u0 $v0 $u1 $v1]
        }
      }
    }
  }
  return [lsort -unique $misses]
}

# The router keeps only the technology's spacing from held wiring (see hold_net), so a wire that
# it routes beside a clock-rule net can come closer than the rule: on run 016's partition the
# ECO stage left 71 such places (the route stage 13). First the other nets lose their wires and
# are routed again while each clock net's wire there is held wider by the rule's extra spacing,
# over the other net's reach plus window_um along the wire (this took 71 to 37). Where a miss
# stays, the other net's wire is mostly the access to its own pin, so the clock net itself loses
# its wire and the router routes it afresh under its rule. A plain route then judges the real
# wires alone, since the wider holds stand on other nets' pins. Returns the misses left, after
# writing the router's markers to drc_out.
proc eco_clock_spacing {drc_out fill_cells {window_um 2.0} {end_iter 13}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set window [expr {round($window_um * $dbu)}]
  set misses [clock_spacing_misses]
  puts "clock spacing misses after routing: [llength $misses]"
  if {![llength $misses]} {
    return 0
  }

  # the other nets, routed again beside wider held clock wires
  set nets {}
  set extra [dict create]
  foreach miss $misses {
    lassign $miss trunk layer_name other x0 y0 x1 y1 u0 v0 u1 v1
    set net [$block findNet $other]
    if {![routable $net] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    lappend nets $net
    set grow [[$tech findLayer $layer_name] getSpacing]
    set a0 [expr {max($u0, min($x0, $x1) - $window) - $grow}]
    set a1 [expr {min($u1, max($x0, $x1) + $window) + $grow}]
    set b0 [expr {max($v0, min($y0, $y1) - $window) - $grow}]
    set b1 [expr {min($v1, max($y0, $y1) + $window) + $grow}]
    if {$a0 < $a1 && $b0 < $b1} {
      dict lappend extra $trunk [list $layer_name $a0 $b0 $a1 $b1]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets]} {
    destroy_wires $nets
    eco_repair_antennas 20 $fill_cells
    eco_detailed_route $drc_out $end_iter $extra
    set misses [clock_spacing_misses]
    puts "clock spacing: [llength $nets] other nets routed again beside wider clock wires, [llength $misses] misses left"
  }

  # the clock nets of the misses left, routed afresh under their rule; then every wire judged
  set trunks {}
  foreach miss $misses {
    set net [$block findNet [lindex $miss 0]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend trunks $net
    }
  }
  set trunks [lsort -unique $trunks]
  destroy_wires $trunks
  eco_repair_antennas 20 $fill_cells
  set markers [eco_detailed_route $drc_out $end_iter]
  set misses [clock_spacing_misses]
  puts "clock spacing: [llength $trunks] clock nets routed again, [llength $misses] misses and $markers markers left"
  return [llength $misses]
}

# Metal inside each macro on its pins and each pin's gate area, as master/pin -> {{layer area ...}
# gate gate_layer}, from the LEFs (every ANTENNAPARTIALMETALAREA of the pin, and its first
# ANTENNAGATEAREA with its layer, if any). The standard cells' LEF gives their gate areas.
proc lef_pin_areas {lef_paths} {
  set areas [dict create]
  set metal_pins 0
  foreach path $lef_paths {
    set master ""
    set pin ""
    foreach line [split [read_file $path] "\n"] {
      regexp {^\s*MACRO (\S+)} $line -> master
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set metal {}
        set gate 0.0
        set gate_layer ""
      }
      if {$pin eq ""} {
        continue
      }
      if {[regexp {^\s*ANTENNAPARTIALMETALAREA (\S+) LAYER (\S+)} $line -> area layer]} {
        lappend metal $layer $area
      } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA} $line]} {
        error "$path: a partial metal area without its layer in pin $pin of $master"
      }
      if {$gate == 0.0 && [regexp {^\s*ANTENNAGATEAREA (\S+)(?: LAYER (\S+))?} $line -> area gate_layer]} {
        set gate $area
      }
      if {[string trim $line] eq "END $pin"} {
        if {[llength $metal] || $gate > 0.0} {
          dict set areas $master/$pin [list $metal $gate $gate_layer]
        }
        if {[llength $metal]} {
          incr metal_pins
        }
        set pin ""
      }
    }
  }
  if {!$metal_pins} {
    error "no partial metal areas read from $lef_paths"
  }
  return $areas
}

# check_antennas' cumulative ratio of each gate pin on every metal layer that no diode protects
# (where the report requires the plain limit), as inst/pin -> {layer ratio ...}, from its verbose
# report
proc unprotected_ratios {report limit} {
  check_antennas -verbose -report_file $report
  set ratios [dict create]
  set pins 0
  set layer ""
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      incr pins
    }
    regexp {^\s*Layer:\s+(\S+)} $line -> layer
    regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> cumulative
    if {![regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
      continue
    }
    if {[string match *Metal* $layer] && $required > 0 && $required <= $limit} {
      dict lappend ratios $pin $layer $cumulative
    }
  }
  close $stream
  if {!$pins} {
    error "$report lists no pin"
  }
  return $ratios
}

# The kit's antenna deck counts metal that check_antennas does not: the wire inside a macro or
# partition behind its pins, which its LEF gives as a partial area, and it read about 1 point
# higher on the nets of standard cells. On run 018's GDS a strict copy of the deck marked five SRAM
# inputs at up to 241.5 that check_antennas read at 173 to 190, and two gates at 200.3 and 200.5
# (199.6 and 199.8); on run 023's top it marked a flop whose net comes from a partition's output at
# 231.3, which check_antennas read at 46.3 without the partition's own Metal2 on that net. So a
# gate pin gets a diode beside it, and its net is routed again, where its ratio comes within
# margin_percent of the limit:
# - check_antennas' cumulative ratio on a metal layer that no diode protects,
# - plus, for a pin of a macro from the kit (macro_lefs), the pin's own metal over its gate area,
# - plus, for the partitions' pins on the net (partition_lefs, whose figures flow/lef_antenna.py
#   writes as what the partition's wiring joins to the pin on each layer and below), their metal on
#   that layer and below over the pin's gate area; a partition pin's own ratio counts from the
#   layer on which the partition's wiring first joins a gate.
# A macro's or partition's diode stands one row outside its keep-out beside the pin. The diodes are
# judged again by check_antennas, which sees on which layer the router joined each one, and a gate
# that is still within the margin gets a further diode, for up to the given number of rounds.
proc antenna_margin_diodes {report macro_lefs partition_lefs limit margin_percent fill_cells drc_out
                            {end_iter 13} {rounds 3}} {
  set nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set placed [antenna_margin_round $report $macro_lefs $partition_lefs $limit $margin_percent \
      $fill_cells $drc_out $end_iter]
    puts "antenna margin round $round: [llength $placed] nets"
    if {![llength $placed]} {
      break
    }
    set nets [lsort -unique [concat $nets $placed]]
  }
  return $nets
}

proc antenna_margin_round {report macro_lefs partition_lefs limit margin_percent fill_cells drc_out end_iter} {
  global keepout_y row_height cell_lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gates [lef_pin_areas [concat $macro_lefs $partition_lefs [list $cell_lef]]]
  set macro_metal [lef_pin_areas $macro_lefs]
  set partition_metal [expr {[llength $partition_lefs] ? [lef_pin_areas $partition_lefs] : {}}]
  set threshold [expr {$limit * (1.0 - $margin_percent / 100.0)}]
  set tech [[ord::get_db] getTech]

  set targets {}
  dict for {pin layer_ratios} [unprotected_ratios $report $limit] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names an unknown instance in $pin"
    }
    set key [[$inst getMaster] getName]/[string range $pin [expr {$slash + 1}] end]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {![dict exists $gates $key] || [lindex [dict get $gates $key] 1] <= 0.0} {
      error "no gate area in the LEFs for $key"
    }
    lassign [dict get $gates $key] - gate gate_layer
    set own 0.0
    if {[dict exists $macro_metal $key]} {
      foreach {- area} [lindex [dict get $macro_metal $key] 0] {
        set own [expr {$own + $area}]
      }
    }
    set gate_level 0
    set joined {}
    if {[dict exists $partition_metal $key]} {
      set gate_level [[$tech findLayer $gate_layer] getNumber]
    }
    foreach other [[$iterm getNet] getITerms] {
      set other_key [[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]
      if {[dict exists $partition_metal $other_key]} {
        lappend joined {*}[lindex [dict get $partition_metal $other_key] 0]
      }
    }
    set ratio 0.0
    foreach {layer cumulative} $layer_ratios {
      set level [[$tech findLayer $layer] getNumber]
      if {$level < $gate_level} {
        continue
      }
      set metal 0.0
      foreach {joined_layer area} $joined {
        if {[[$tech findLayer $joined_layer] getNumber] <= $level} {
          set metal [expr {$metal + $area}]
        }
      }
      set ratio [expr {max($ratio, $cumulative + ($own + $metal) / $gate)}]
    }
    if {$ratio >= $threshold} {
      lappend targets $iterm $ratio
    }
  }
  puts "antenna margin: [expr {[llength $targets] / 2}] gate pins at or over $threshold"
  if {![llength $targets]} {
    return {}
  }

  global_route -start_incremental
  remove_fillers
  set snapshot [placement_snapshot]
  set nets {}
  foreach {iterm ratio} $targets {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      set box [$inst getBBox]
      set step [expr {round(($keepout_y + $row_height) * $dbu)}]
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $step - [$diode getHeight]}]
      } else {
        set y [expr {[$box yMax] + $step}]
      }
    } else {
      lassign [$inst getLocation] x y
    }
    set new [odb::dbInst_create $block $diode antenna_margin_[incr ::antenna_margin_count]]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    [$new findITerm A] connect [$iterm getNet]
    lappend nets [$iterm getNet]
    puts [format "antenna margin: %s/%s at %.1f" [$inst getName] [[$iterm getMTerm] getName] $ratio]
  }
  legalize_changed $snapshot
  filler_placement $fill_cells
  global_connect
  set nets [lsort -unique $nets]
  destroy_wires $nets
  global_route -end_incremental -allow_congestion
  eco_detailed_route $drc_out $end_iter
  return $nets
}
