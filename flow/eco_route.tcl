# Routing ECO on a routed database: the nets named in the router's marker report lose their
# wires, are routed again globally and then in detail, with every other wire kept. The stage
# that sources this file writes the result; the report of the second pass is the one that counts.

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

# route the marker nets again; returns the number of markers the report held
proc eco_route {report drc_out} {
  lassign [marker_nets $report] markers nets
  if {$markers == 0} {
    puts "no markers: detailed route kept as it is"
    file copy -force $report $drc_out
    return 0
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_out -save_guide_updates -verbose 1
  return $markers
}
