# Clock nets below a net, through buffers, inverters and clock gates, as {net leaf} pairs. A leaf
# net drives at least one register or macro clock pin.
proc clock_tree_nets {root_name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $root_name]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      } elseif {[string match sg13g2_*gcp_* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        set leaf 1
      }
    }
    lappend found [list $net $leaf]
  }
  return $found
}

# A non-default rule of twice the minimum width and spacing on every routing layer
proc create_double_rule {name layers} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name $name -width $widths -spacing $spacings
}

# Late and early clock arrival at a bank's clock pin and at its read-data registers
proc bank_arrivals {bank} {
  set macro_pin [get_pins "g_bank\\\[$bank\\\].u_bank.u_sram.u_sram/A_CLK"]
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "g_bank?$bank?.u_bank.read_data?*?_reg/CLK" [get_full_name $pin]]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  return [list [get_property $macro_pin arrival_max_rise] [get_property $macro_pin arrival_min_rise] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $late]]
}

# how far the earliest read-data register trails its bank, late and early
proc bank_lead {bank} {
  lassign [bank_arrivals $bank] macro_late macro_early late_min late_max early_min
  return [expr {min($late_min - $macro_late, $early_min - $macro_early)}]
}

# The read path has the least slack, so no read-data register may be clocked ahead of its bank.
# Where one is, the bank's clock pins move up the tree one level, which also gives the P2 access
# more time, and past the root a buffer delays the bank's capture gate instead. Moving one
# bank's pins loads its neighbours' nets, so every bank is checked again until all hold.
proc advance_bank_clocks {margin} {
  set block [ord::get_db_block]
  set moves 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set late_banks 0
    foreach bank {0 1 2 3} {
      estimate_parasitics -placement
      if {[bank_lead $bank] >= $margin} {
        continue
      }
      incr late_banks
      incr moves
      set macro [$block findInst "g_bank\\\[$bank\\\].u_bank.u_sram.u_sram"]
      set driver [[[$macro findITerm A_CLK] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set parent [[[$driver getInst] findITerm A] getNet]
        foreach pin_name {A_CLK A_BIST_CLK} {
          set pin [$macro findITerm $pin_name]
          $pin disconnect
          $pin connect $parent
        }
      } else {
        set gate_pin [get_pins "g_bank\\\[$bank\\\].u_bank.u_capture_gate.u_cell/CLK"]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $gate_pin]] \
          -load_pins $gate_pin -buffer_name capture_delay_${bank}_$pass -net_name capture_delay_net_${bank}_$pass
      }
    }
    if {$late_banks == 0} {
      return $moves
    }
  }
  error "bank clocks still ahead of their read-data registers after $moves moves"
}

# clock arrivals of the banks and their read-data registers, written to a report
proc report_bank_skew {path} {
  set stream [open $path w]
  set worst 1e30
  foreach bank {0 1 2 3} {
    lassign [bank_arrivals $bank] macro_late macro_early late_min late_max early_min early_max count
    set late_lead [expr {$late_min - $macro_late}]
    set early_lead [expr {$early_min - $macro_early}]
    set line [format "bank %d: A_CLK late %.3f early %.3f ns, %d read-data registers late %.3f to %.3f, early %.3f to %.3f ns, least register minus bank late %+.3f early %+.3f ns" \
      $bank $macro_late $macro_early $count $late_min $late_max $early_min $early_max $late_lead $early_lead]
    puts $line
    puts $stream $line
    set worst [expr {min($worst, $late_lead, $early_lead)}]
  }
  close $stream
  return $worst
}

# The supply straps' via stacks fill Metal2 to Metal5 across each strap's width at every row,
# so a cell under a strap reaches its pins only from the strap's sides. Run 015's route stalled
# at 80 markers, all within 60 um of the clock root, whose sg13g2_buf_8 stood 4 um beside the
# VSS strap at 782 to 786 um with the window's gated subtrees around it; run 014's root stood
# 19 um from either strap and routed to 1 marker. Every cell with a pin on a double-rule net is
# held FIRM; one that lies within the margin of a strap goes first to the nearest free place
# beside the column in its row, clear of the other held cells and of the macros' keep-outs.
# The legaliser then moves only the other cells. Returns the number still inside a column.
proc clear_strap_columns {rule_name layer_name margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin_dbu [expr {round($margin * $dbu)}]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend columns [list [expr {[$box xMin] - $margin_dbu}] [expr {[$box xMax] + $margin_dbu}]]
        }
      }
    }
  }
  set columns [lsort -unique $columns]
  if {![llength $columns]} {
    error "no supply straps on $layer_name"
  }
  set cells {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $rule_name} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  # occupied x intervals of each row: macros with their keep-out, and the held cells
  set row_height [[lindex [$block getRows] 0] getSite]
  set site_width [$row_height getWidth]
  set core [$block getCoreArea]
  set x_origin [$core xMin]
  set keepout_x_dbu [expr {round($::keepout_x * $dbu)}]
  set keepout_y_dbu [expr {round($::keepout_y * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $keepout_x_dbu}] [expr {[$box yMin] - $keepout_y_dbu}] \
        [expr {[$box xMax] + $keepout_x_dbu}] [expr {[$box yMax] + $keepout_y_dbu}]]
    }
  }
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set in_column {}
  set occupied {}
  foreach inst [dict values $cells] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set hit 0
    foreach column $columns {
      lassign $column x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend in_column $inst
    } else {
      dict lappend occupied $y [list $x [expr {$x + $width}]]
    }
  }
  set moved 0
  set unplaced 0
  foreach inst $in_column {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    # candidate places walk outward from the cell, one site at a time, up to 40 um each way, in
    # its own row first and then in the rows next to it
    foreach row_step {0 1 -1 2 -2} {
      set cy [expr {$y + $row_step * $height}]
      if {![dict exists $row_orients $cy]} {
        continue
      }
      for {set step 1} {$step <= round(40.0 * $dbu / $site_width) && $best eq {}} {incr step} {
        foreach direction {-1 1} {
          set cx [expr {$x + $direction * $step * $site_width}]
          set free [expr {$cx >= [$core xMin] && $cx + $width <= [$core xMax]}]
          foreach column $columns {
            lassign $column x0 x1
            if {$cx < $x1 && $cx + $width > $x0} {
              set free 0
              break
            }
          }
          if {$free && [dict exists $occupied $cy]} {
            foreach span [dict get $occupied $cy] {
              lassign $span s0 s1
              if {$cx < $s1 && $cx + $width > $s0} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            foreach box $macros {
              lassign $box m0 n0 m1 n1
              if {$cx < $m1 && $cx + $width > $m0 && $cy < $n1 && $cy + $height > $n0} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set best [list $cx $cy]
            break
          }
        }
      }
      if {$best ne {}} {
        break
      }
    }
    if {$best eq {}} {
      incr unplaced
      puts "strap columns: no place beside a column for [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
      continue
    }
    lassign $best cx cy
    if {$cy != $y} {
      # the row's orientation, mirrored about y as the cell was
      set flipped [expr {[$inst getOrient] in {MY R180}}]
      if {[dict get $row_orients $cy] eq "R0"} {
        $inst setOrient [expr {$flipped ? "MY" : "R0"}]
      } else {
        $inst setOrient [expr {$flipped ? "R180" : "MX"}]
      }
    }
    $inst setLocation $cx $cy
    dict lappend occupied $cy [list $cx [expr {$cx + $width}]]
    incr moved
  }
  foreach inst [dict values $cells] {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  puts "strap columns: [dict size $cells] double-rule clock cells held FIRM, $moved moved beside a column, $unplaced without a place"
  return $unplaced
}
