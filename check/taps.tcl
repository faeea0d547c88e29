# ODB names the top's database, LEF its abstract and CONFIG its sign-off configuration, whose
# feed points must be the taps
foreach name {ODB CONFIG LEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$::env($name) is missing"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}

# feed points of the ir run, as {net layer x y} in um
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set sources [exec $python -c {
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    power = tomllib.load(stream).get("power", {})
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print(net, layer, x, y)
} $::env(CONFIG)]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The path of a tap is its own width from the die edge to its inner end, widened by the layer's
# spacing on both sides.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set spacing [$topmetal2 getSpacing]
proc tap_path {box edge} {
  lassign $box x0 y0 x1 y1
  if {$edge eq "south"} {
    set y0 [$::die yMin]
  } else {
    set y1 [$::die yMax]
  }
  return [list [expr {$x0 - $::spacing}] $y0 [expr {$x1 + $::spacing}] $y1]
}

# every TopMetal2 shape that no tap may meet, as {net x0 y0 x1 y1}: special wires and supply pins
# by net, obstructions and instances under none
set tm2_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $topmetal2} {
        lappend tm2_shapes [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $topmetal2} {
        lappend tm2_shapes [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $topmetal2} {
    lappend tm2_shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
    continue
  }
  lappend tm2_shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}

set taps 0
set tap_centres {}
set db_ports {}
set table {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend misses "no net $net_name"
    continue
  }

  # one supply pin per rail, named after it
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ne $net_name} {
    lappend misses "$net_name has [llength $bterms] supply pins ([join [lmap bterm $bterms {$bterm getName}] {, }]), not one named $net_name"
  }

  # the rail's ring sides on TopMetal2
  set rings {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $topmetal2 && [$wire getWireShapeType] eq "RING"} {
        lappend rings [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # every port of the net, sorted to its side
  set sides [dict create north {} south {}]
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [$bterm getName]
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set place [format "%s at (%.2f, %.2f)" $name [um [$box xMin]] [um [$box yMin]]]
        if {$layer ne "TopMetal2"} {
          lappend misses "$place is on $layer"
          continue
        }
        if {[$box yMin] >= [$core yMax] && [$box yMax] <= [$die yMax]} {
          set side north
        } elseif {[$box yMin] >= [$die yMin] && [$box yMax] <= [$core yMin]} {
          set side south
        } else {
          lappend misses "$place is not between the die edge and the core on the north or south"
          continue
        }
        if {($side eq "south" && [$box yMin] != [$die yMin]) || ($side eq "north" && [$box yMax] != [$die yMax])} {
          lappend misses "$place does not touch the $side die edge"
        }

        # fed from the ring, with a free path to the edge
        set feed ""
        foreach ring $rings {
          lassign $ring rx0 ry0 rx1 ry1
          if {[overlaps $ring $rect] && $rx0 <= [$box xMin] && $rx1 >= [$box xMax]} {
            set feed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {(max($ry0, [$box yMin]) + min($ry1, [$box yMax])) / 2.0}]]
          } elseif {[overlaps $ring $rect]} {
            set feed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {($ry0 + $ry1) / 2.0}]]
          }
        }
        if {$feed eq ""} {
          lappend misses "$place lies on no TopMetal2 ring side of $net_name"
          set feed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        set path [tap_path $rect $side]
        foreach shape $tm2_shapes {
          lassign $shape shape_net
          if {$shape_net ne $net_name && [overlaps [lrange $shape 1 4] $path]} {
            set what [expr {$shape_net ne "" ? "TopMetal2 of $shape_net" : ([llength $shape] > 5 ? "instance [lindex $shape 5]" : "a TopMetal2 obstruction")}]
            lappend misses [format "%s: %s at (%.2f, %.2f) lies within %.2f um of its path to the %s edge" $place $what \
              [um [lindex $shape 1]] [um [lindex $shape 2]] [um $spacing] $side]
          }
        }
        dict lappend sides $side [list [expr {([$box xMin] + [$box xMax]) / 2}] {*}$rect $name {*}$feed]
        dict lappend db_ports $net_name $rect
        lappend table [list $side [$box xMin] $net_name $layer {*}$rect]
        incr taps
      }
    }
  }

  # five on each side, at even steps
  foreach side {north south} {
    set pins [lsort -integer -index 0 [dict get $sides $side]]
    if {[llength $pins] != 5} {
      lappend misses "$net_name has [llength $pins] taps on the $side side"
      continue
    }
    set steps {}
    for {set index 1} {$index < 5} {incr index} {
      lappend steps [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
    }
    set step_min [tcl::mathfunc::min {*}$steps]
    set step_max [tcl::mathfunc::max {*}$steps]
    if {$step_max - $step_min > 0.02 * $step_max} {
      lappend misses [format "%s taps on the %s side step from %.2f to %.2f um" $net_name $side [um $step_min] \
        [um $step_max]]
    }
    set first [expr {[lindex $pins 0 0] - [$die xMin]}]
    set last [expr {[$die xMax] - [lindex $pins end 0]}]
    if {$first > $step_max || $last > $step_max} {
      lappend misses [format "%s taps on the %s side leave %.2f and %.2f um to the corners, more than a step" \
        $net_name $side [um $first] [um $last]]
    }
    dict set sides $side $pins
  }

  # each tap's centre on its ring side as its feed point, for the [power] table
  set centres {}
  foreach pin [concat [dict get $sides south] [dict get $sides north]] {
    lassign $pin - x0 y0 x1 y1 name feed_x feed_y
    lappend centres [format {["TopMetal2", %.3f, %.3f]} [um $feed_x] [um $feed_y]]
  }
  lappend tap_centres "sources.$net_name = \[[join $centres {, }]\]"

  # one feed point inside each tap, and none elsewhere
  set points [lmap line [split $sources "\n"] {
    if {[lindex $line 0] ne $net_name} continue
    lrange $line 1 end
  }]
  if {![llength $points]} {
    lappend misses "$::env(CONFIG) gives $net_name no \[power\] sources"
    continue
  }
  set used {}
  foreach point $points {
    lassign $point layer x y
    set found ""
    foreach pin [concat [dict get $sides north] [dict get $sides south]] {
      lassign $pin - x0 y0 x1 y1 name
      if {$layer eq "TopMetal2" && $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
        set found [format "%s at (%.2f, %.2f)" $name [um $x0] [um $y0]]
      }
    }
    if {$found eq ""} {
      lappend misses "source $net_name $layer ($x, $y) lies in no tap"
    } elseif {[dict exists $used $found]} {
      lappend misses "tap $found holds two sources"
    } else {
      dict set used $found 1
    }
  }
  if {[dict size $used] != 10} {
    lappend misses "$net_name has sources in [dict size $used] of its taps"
  }
}

# The abstract: one PIN per rail, each port open to its die edge on TopMetal2 by the layer's
# spacing, clear of every TopMetal2 obstruction and of the other rail's ports, and the same
# ports as the database's.
proc read_abstract {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set abstract [dict create size {} pins {} obstructions {}]
  set section ""
  set layer ""
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        dict set abstract size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        dict set abstract pins $pin {use SIGNAL ports {}}
      }
      USE {
        if {$section eq "pin"} {
          dict set abstract pins $pin use [lindex $words 1]
        }
      }
      PORT {
        set ports [dict get $abstract pins $pin ports]
        dict set abstract pins $pin ports [lappend ports {}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
          error "$path: unparsed line: $line"
        }
        set rect [lrange $words 1 4]
        if {$section eq "pin"} {
          set ports [dict get $abstract pins $pin ports]
          lset ports end [concat [lindex $ports end] [list [list $layer {*}$rect]]]
          dict set abstract pins $pin ports $ports
        } elseif {$section eq "obs" && $layer eq "TopMetal2"} {
          dict lappend abstract obstructions $rect
        }
      }
      OBS {
        set section obs
      }
      END {
        if {[lindex $words 1] eq $pin || ($section eq "obs" && [llength $words] == 1)} {
          set section ""
        }
      }
    }
  }
  return $abstract
}

set abstract [read_abstract $::env(LEF)]
if {[llength [dict get $abstract size]] != 2} {
  lappend misses "$::env(LEF) gives no SIZE"
} else {
  lassign [lmap value [dict get $abstract size] {expr {round($value * $dbu)}}] width height
  if {$width != [$die dx] || $height != [$die dy]} {
    lappend misses "$::env(LEF) is [um $width] by [um $height] um, the die [um [$die dx]] by [um [$die dy]]"
  }
  set obstructions [lmap rect [dict get $abstract obstructions] {lmap value $rect {expr {round($value * $dbu)}}}]
  set lef_ports {}
  set uses {}
  dict for {name pin} [dict get $abstract pins] {
    set use [dict get $pin use]
    if {$use ni {POWER GROUND}} {
      continue
    }
    if {$name ni {VDD VSS}} {
      lappend misses "$::env(LEF): supply pin $name is not one of VDD and VSS"
    }
    foreach port [dict get $pin ports] {
      if {[llength $port] != 1 || [lindex $port 0 0] ne "TopMetal2"} {
        lappend misses "$::env(LEF): a port of $name is not one TopMetal2 rectangle: $port"
        continue
      }
      set rect [lmap value [lrange [lindex $port 0] 1 4] {expr {round($value * $dbu)}}]
      dict lappend lef_ports $name $rect
      dict lappend uses $use [list $name $rect]
    }
  }
  foreach net_name {VDD VSS} {
    set ports [expr {[dict exists $lef_ports $net_name] ? [dict get $lef_ports $net_name] : {}}]
    if {[llength $ports] != 10} {
      lappend misses "$::env(LEF): $net_name has [llength $ports] ports on TopMetal2 in its own pin, not 10"
    }
    set db [expr {[dict exists $db_ports $net_name] ? [dict get $db_ports $net_name] : {}}]
    if {[lsort $ports] ne [lsort $db]} {
      lappend misses "$::env(LEF): the $net_name ports are not the database's taps"
    }
  }

  # every supply port, whatever its pin's name
  dict for {use ports} $uses {
    set others [concat {*}[lmap {other other_ports} $uses {expr {$other ne $use ? $other_ports : {}}}]]
    foreach port $ports {
      lassign $port name rect
      lassign $rect x0 y0 x1 y1
      set place [format "%s port at (%.2f, %.2f)" $name [um $x0] [um $y0]]
      if {$y0 == [$die yMin]} {
        set path [tap_path $rect south]
        lset path 3 [expr {$y1 + $spacing}]
      } elseif {$y1 == [$die yMax]} {
        set path [tap_path $rect north]
        lset path 1 [expr {$y0 - $spacing}]
      } else {
        lappend misses "$::env(LEF): $place touches neither the north nor the south edge"
        set path [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      }
      foreach obstruction $obstructions {
        if {[overlaps $obstruction $path]} {
          lappend misses [format "%s: %s: the TopMetal2 obstruction (%.2f, %.2f) to (%.2f, %.2f) lies within %.2f um" \
            $::env(LEF) $place {*}[lmap value $obstruction {um $value}] [um $spacing]]
          break
        }
      }
      foreach other $others {
        if {[overlaps [lindex $other 1] $path]} {
          lappend misses "$::env(LEF): $place: a port of [lindex $other 0] lies within [um $spacing] um"
        }
      }
    }
  }
}

# tap table, by edge from the west
if {[info exists ::env(TABLE_OUT)]} {
  set stream [open $::env(TABLE_OUT) w]
  puts $stream ".. csv-table:: Supply taps, written by check/taps.tcl from [file tail $::env(ODB)]"
  puts $stream "   :header: net, edge, layer, x0 (um), y0 (um), x1 (um), y1 (um)"
  puts $stream ""
  foreach row [lsort -command {apply {{a b} {
    if {[lindex $a 0] ne [lindex $b 0]} {
      return [expr {[lindex $a 0] eq "north" ? -1 : 1}]
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $table] {
    lassign $row side - net_name layer x0 y0 x1 y1
    puts $stream [format "   %s, %s, %s, %.3f, %.3f, %.3f, %.3f" $net_name $side $layer [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  close $stream
}

if {[info exists ::env(SOURCES_OUT)]} {
  set stream [open $::env(SOURCES_OUT) w]
  puts $stream "\[power\]"
  puts $stream [join $tap_centres "\n"]
  close $stream
}

set summary "taps [$block getName]: $taps supply pins, [llength $misses] misses"
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses] || $taps != 20} {
  puts "FAIL $summary"
  exit 1
}
puts "PASS $summary"
