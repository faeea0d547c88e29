# The band between the partition rows, in database units
proc band_box {partitions} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set by_height [lsort -integer -index 1 $boxes]
  set south [lrange $by_height 0 1]
  set north [lrange $by_height 2 3]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y0 [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
  return [list $x0 $y0 $x1 $y1]
}

# The mean of a block's earliest and latest register clock arrival, from the clock tree path
# arcs of its Liberty view, in ns. Empty where they lie over a nanosecond apart, which only a
# clock net without a tree gives.
proc view_insertion_delay {path pin} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$path has no pin $pin"
  }
  set text [string range $text $start end]
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "$path gives no ${side}_clock_tree_path for $pin"
    }
    lappend values $value
  }
  lassign $values early late
  puts [format "%s: %s clock tree path %.3f to %.3f ns" [file tail $path] $pin $early $late]
  if {$late - $early > 1.0} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Each partition's clock pin arrival plus its insertion delay, against the mean arrival at the
# top's own registers, at the slow corner
proc report_partition_balance {partitions insertion path} {
  set mean [mean_clock_arrival core_clk slow]
  set stream [open $path w]
  set worst 0.0
  foreach name $partitions {
    set pin [get_pins $name/clk]
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival + $insertion - $mean}]
    set line [format "%s: clk pin %.3f ns, with insertion %.3f ns, top registers' mean %.3f ns, offset %+.3f ns" \
      $name $arrival [expr {$arrival + $insertion}] $mean $offset]
    puts $line
    puts $stream $line
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  close $stream
  return $worst
}

# The clock nets from the port down to the leaf buffer of a tree nearest a point, earliest first
proc tree_path_to {root_name point} {
  set block [ord::get_db_block]
  lassign $point x y
  set nearest NULL
  set best 1e30
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_${root_name}* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq "NULL"} {
    error "the clock tree has no leaf buffer"
  }
  set path {}
  set net [[$nearest findITerm X] getNet]
  while {$net ne "NULL"} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} {
      break
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $path
}

# The late clock arrival on a net, at its driver, or at a load of a port's net
proc net_arrival {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    set iterm [lindex [$net getITerms] 0]
  }
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Each partition's clock pin gets a driver of its own, hung on the tree path towards it at the
# level that brings the pin's arrival plus the partition's insertion delay nearest the mean
# arrival at the top's registers. The driver's own delay is measured on the leaf first.
proc hang_partition_clocks {partitions root_name insertion} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set step [expr {round($::row_height * $dbu)}]
  set drivers {}
  foreach name $partitions {
    set partition [$block findInst $name]
    set pin [$partition findITerm clk]
    set pin_box [$pin getBBox]
    set block_box [$partition getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$block_box yMin] < [$block_box yMax] - [$pin_box yMax]} {
      set y [expr {[$block_box yMin] - 3 * $step}]
    } else {
      set y [expr {[$block_box yMax] + 2 * $step}]
    }
    set driver [odb::dbInst_create $block $master clock_$name]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_${name}_net]
    [$driver findITerm X] connect $net
    $pin connect $net
    set path [tree_path_to $root_name [list $x $y]]
    [$driver findITerm A] connect [lindex $path end]
    lappend drivers $name $driver $path
  }
  detailed_placement
  estimate_parasitics -placement

  set target [expr {[mean_clock_arrival core_clk slow] - $insertion}]
  foreach {name driver path} $drivers {
    set stage [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [net_arrival [lindex $path end]]}]
    set chosen [lindex $path end]
    set best 1e30
    foreach net $path {
      set miss [expr {abs([net_arrival $net] + $stage - $target)}]
      if {$miss < $best} {
        set best $miss
        set chosen $net
      }
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $chosen
    puts [format "%s: clock driver on %s, level %d of %d, driver stage %.3f ns, pin target %.3f ns" \
      $name [$chosen getName] [lsearch -exact $path $chosen] [llength $path] $stage $target]
  }
  estimate_parasitics -placement
}

# A point one row out from the edge of a block nearest one of its pins, in database units
proc beside_pin {iterm step {field_steps 1}} {
  set box [$iterm getBBox]
  set edge_box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$edge_box xMin]}] [expr {[$edge_box xMax] - $x}] \
    [expr {$y - [$edge_box yMin]}] [expr {[$edge_box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {set x [expr {[$edge_box xMin] - 2 * $step}]}
    1 {set x [expr {[$edge_box xMax] + $step}]}
    2 {set y [expr {[$edge_box yMin] - ($field_steps + 1) * $step}]}
    3 {set y [expr {[$edge_box yMax] + $field_steps * $step}]}
  }
  return [list $x $y]
}

# Every clock net of the tree below root_name with more than max_loads loads gets one level more:
# its loads, in strips by x, each behind a buffer of their own, so that no load of the net is
# later than another. The tree builder left the APB clock's root buffer with 16 loads against
# the Liberty fanout limit of 8.
proc split_clock_fanout {root_name max_loads} {
  set block [ord::get_db_block]
  set splits 0
  foreach entry [clock_tree_nets $root_name] {
    set net [lindex $entry 0]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $max_loads} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $max_loads - 1) / $max_loads}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins [lmap load $group {get_pins "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split \
        -net_name clock_split_net]
      set x [expr {round([tcl::mathfunc::max {*}[lmap load $group {lindex $load 0}]] / 2.0 \
        + [tcl::mathfunc::min {*}[lmap load $group {lindex $load 0}]] / 2.0)}]
      set y [expr {round([tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]] / 2.0 \
        + [tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]] / 2.0)}]
      set placed [$block findInst [get_full_name $buffer]]
      $placed setLocation $x $y
      $placed setPlacementStatus PLACED
      incr splits
    }
    puts "clock net [$net getName]: [llength $loads] loads behind $groups buffers"
  }
  return $splits
}
