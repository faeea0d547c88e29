# Routing ECO on a routed database: the nets named in the router's marker report, and every net
# that a repair touched, lose their wires, are routed again globally and then in detail, with
# every other wire kept. The router then checks the whole database again.

# signal nets named as a source of a marker in a detailed-route report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set markers 0
  set fh [open $report r]
  while {[gets $fh line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      continue
    }
    foreach token [split [string trim $srcs] " "] {
      if {[string match "net:*" $token]} {
        lappend names [string range $token 4 end]
      }
    }
  }
  close $fh
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker report names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  puts "marker report $report: $markers markers, [llength $nets] signal nets to route again"
  return [list $markers $nets]
}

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

# Repair setup, hold, slew, capacitance and antennas on the routed database. The incremental
# global route opens before the first edit, so that it follows every net that the repairs
# create or change; eco_route closes it. Fill comes out first so that new and resized cells can
# be placed; eco_route puts it back after the detailed route.
set ::eco_nets {}
set ::eco_open 0
proc eco_repair_timing {fill_cells setup_margin hold_margin {constant_pins {}}} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  set ::eco_open 1
  remove_fillers

  # A pin held by case analysis passes no slew, so its net is repaired with the constant lifted.
  # Sign-off read slews about 12% above the flow's on the same routes, hence the margins.
  foreach pin $constant_pins {
    unset_case_analysis [get_pins [lindex $pin 0]]
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach pin $constant_pins {
    set_case_analysis [lindex $pin 1] [get_pins [lindex $pin 0]]
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap,buffer"
  repair_timing -hold -hold_margin $hold_margin
  legalize_changed $snapshot

  # Nets that detailed routing lengthened can break the antenna rule again. Diodes go in on the
  # routed wires, and their nets join the ECO list. Jumpers are left out, since they rewrite
  # routed wires into diagonal segments that the router rejects (DRT-1010).
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  legalize_changed $snapshot
  check_placement -verbose
  set ::eco_nets [touched_nets $snapshot]
  puts "timing and antenna repair touched [llength $::eco_nets] nets"
}

# route the marker nets and the repaired nets again, with the router's passes capped as in the
# route stages, then fill
proc eco_route {report drc_out fill_cells {end_iter 13}} {
  lassign [marker_nets $report] markers nets
  # The router, given routed nets with a non-default rule (the clock nets above the leaves),
  # wrote 235 of them back open on a partition while it reported no marker there (found by
  # sign-off's routing and LVS checks). Every such net is therefore routed again from its guide.
  set ndr_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[routable $net] && [$net getNonDefaultRule] ne "NULL"} {
      lappend ndr_nets $net
    }
  }
  puts "[llength $ndr_nets] nets with a non-default rule routed again"
  set nets [lsort -unique [concat $nets $::eco_nets $ndr_nets]]
  if {[llength $nets] == 0} {
    puts "no markers and no repaired nets: detailed route kept as it is"
    file copy -force $report $drc_out
    return 0
  }
  if {!$::eco_open} {
    global_route -start_incremental
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set ::eco_open 0
  detailed_route -output_drc $drc_out -save_guide_updates -verbose 1 -droute_end_iter $end_iter
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  return $markers
}
