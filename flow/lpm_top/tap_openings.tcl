# Opens the abstract's TopMetal2 obstruction over every supply tap, so that the chip's TopMetal2
# can reach each tap straight from the die edge. write_abstract_lef covers the whole outline on
# every occupied layer, so the one TopMetal2 rectangle is replaced by the outline less a
# clearance of the layer's spacing around each tap, from the die edge to the tap's inner end.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set clearance [$topmetal2 getSpacing]

# openings, south and north
set openings {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $topmetal2} {
        continue
      }
      set x0 [expr {[$box xMin] - $clearance}]
      set x1 [expr {[$box xMax] + $clearance}]
      if {[$box yMin] == [$die yMin]} {
        lappend openings [list $x0 $x1 south [expr {[$box yMax] + $clearance}]]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend openings [list $x0 $x1 north [expr {[$box yMin] - $clearance}]]
      } else {
        error "supply pin [$bterm getName] at ([$box xMin], [$box yMin]) touches neither the north nor the south edge"
      }
    }
  }
}
if {![llength $openings]} {
  error "no supply taps on TopMetal2 to open the obstruction over"
}

# the outline in upright slabs between the openings' edges
set edges [list [$die xMin] [$die xMax]]
foreach opening $openings {
  lappend edges {*}[lrange $opening 0 1]
}
set edges [lsort -integer -unique $edges]
set rects {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set bottom [$die yMin]
  set top [$die yMax]
  foreach opening $openings {
    lassign $opening x0 x1 edge y
    if {$x0 < $high && $x1 > $low} {
      if {$edge eq "south"} {
        set bottom [expr {max($bottom, $y)}]
      } else {
        set top [expr {min($top, $y)}]
      }
    }
  }
  lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$high / double($dbu)}] [expr {$top / double($dbu)}]]
}

# the written obstruction must be the one whole-outline rectangle
set stream [open $abstract_lef]
set text [read $stream]
close $stream
set outline [format "     RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / double($dbu)}
}]]
set outline [regsub -all {\.0( |$)} $outline {\1}]
set pattern "\n    LAYER TopMetal2 ;\n$outline\n"
if {[string first $pattern $text] < 0 || [string first $pattern $text] != [string last $pattern $text]} {
  error "$abstract_lef has no single TopMetal2 obstruction over the outline ($outline)"
}
set text [string map [list $pattern "\n    LAYER TopMetal2 ;\n[join $rects \n]\n"] $text]
set stream [open $abstract_lef w]
puts -nonewline $stream $text
close $stream
