source [file dirname [info script]]/setup.tcl
open_stage $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# partition supply pins: first centre, pitch and count per net, with the partition's corner
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pins {}
foreach inst_name [instances_of lpm_level] {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {R180 MY}}]
  foreach net_name {VDD VSS} {
    set centres {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
        lappend centres [expr {$mirrored ? [$box xMax] - $local : [$box xMin] + $local}]
      }
    }
    set centres [lsort -integer $centres]
    set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
    lappend pins [list $inst_name $net_name [lindex $centres 0] $pitch [llength $centres] [$box xMin] [$box yMin]]
  }
}

# Every partition supply pin gets a TopMetal2 strap, from its own die edge to the middle of the
# band. The rows are mirrored, so each pin lies 2.36 um beside a pin of the other net in the
# other row. The two straps there keep 2.2 um apart and each covers 2.08 um of its own pin,
# since pdngen drops straps closer than that. A TopMetal1 strap lies under each outer edge.
set strap_width 5.0
set strap_gap 2.2
set under_width 2.0
set straps {}
foreach pin $pins {
  lassign $pin inst_name net_name centre pitch count column row
  foreach other $pins {
    lassign $other other_inst other_net other_centre other_pitch other_count other_column other_row
    if {$other_column == $column && $other_row != $row && $other_net ne $net_name} {
      set beside [expr {($other_centre - $centre + 10 * $pitch + $pitch / 2) % $pitch - $pitch / 2}]
    }
  }
  set side [expr {$beside > 0 ? -1 : 1}]
  set strap [expr {($centre + $beside / 2.0) / $dbu + $side * ($strap_gap + $strap_width) / 2}]
  set under [expr {$strap + $side * ($strap_width - $under_width) / 2}]
  set core_x [expr {[$core xMin] / double($dbu)}]
  dict lappend straps $row [list $inst_name $net_name [expr {$strap - $core_x}] [expr {$under - $core_x}] \
    [expr {$pitch / double($dbu)}] $count]
}

# Ring, cell rails and TopMetal1, with TopMetal2 in its own direction. The ring's north and south
# sides carry the supply taps. TopMetal1 under the straps meets the cell rails in the band, and
# at the die edges carries each strap under the other net's ring side to its own.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 4.0 -spacings 3.0 -core_offsets 3.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
dict for {row row_straps} $straps {
  foreach strap $row_straps {
    lassign $strap inst_name net_name offset under pitch count
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net_name -width $under_width -pitch $pitch -offset $under \
      -number_of_straps $count -extend_to_core_ring
  }
}

# one pair in each die margin and in the channel between the partition columns
set edges [list [$core xMin] [$core xMax]]
foreach pin $pins {
  set box [[$block findInst [lindex $pin 0]] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
foreach {low high} [lsort -unique -integer $edges] {
  set offset [expr {($low + $high) / 2.0 / $dbu - [$core xMin] / double($dbu) - 4.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -offset $offset \
    -number_of_straps 1 -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps cross the SRAMs' Metal4 supply pins and join TopMetal1
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo {2 2 2 2} -voltage_domains Core
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# TopMetal2 straps, one row at a time. pdngen lays straps in the layer's own direction, so
# TopMetal2, which carries no signal at the top, stands upright for these passes and is turned
# back after. A blockage over the other row's half of the die stops the straps mid-band.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set rows [lsort -integer [dict keys $straps]]
set band_middle [expr {([lindex $rows 0] + [[[$block findInst [lindex $pins 0 0]] getMaster] getHeight] \
  + [lindex $rows 1]) / 2}]
foreach row $rows {
  pdngen -reset
  $topmetal2 setDirection VERTICAL
  if {$row < $band_middle} {
    set blockage [odb::dbObstruction_create $block $topmetal2 [$die xMin] $band_middle [$die xMax] [$die yMax]]
  } else {
    set blockage [odb::dbObstruction_create $block $topmetal2 [$die xMin] [$die yMin] [$die xMax] $band_middle]
  }
  set_voltage_domain -name Core -power VDD -ground VSS
  define_pdn_grid -name straps -voltage_domains Core
  foreach strap [dict get $straps $row] {
    lassign $strap inst_name net_name offset under pitch count
    add_pdn_stripe -grid straps -layer TopMetal2 -nets $net_name -width $strap_width -pitch $pitch -offset $offset \
      -number_of_straps $count
  }
  add_pdn_connect -grid straps -layers {TopMetal1 TopMetal2}
  define_pdn_grid -name partitions -macro -instances [lsort -unique [lmap strap [dict get $straps $row] {lindex $strap 0}]] \
    -voltage_domains Core
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
  pdngen
  odb::dbObstruction_destroy $blockage
  $topmetal2 setDirection HORIZONTAL
}

# Five taps per rail on each of the ring's north and south sides, evenly spaced, every tap a
# TopMetal2 port of one supply pin per rail running from the die edge over its ring side. A VSS
# tap sits 40 um east of each VDD tap and leaves through a gap in the VDD ring side, which is
# carried under the gap on TopMetal1.
set tap_width 10.0
set tap_offset 40.0
set gap_space 3.0
set via_length 10.0
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set grid [expr {round(0.01 * $dbu)}]
set half [expr {round($tap_width * $dbu / 2)}]

# layers of a wire, or of a via its bottom and top
proc via_layers {wire} {
  if {![$wire isVia]} {
    return [list [$wire getTechLayer]]
  }
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# the ring's TopMetal2 sides along the north and south edges
set ring {}
foreach net_name {VDD VSS} {
  set sides {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $topmetal2 || [$wire getDX] < [$wire getDY]} {
        continue
      }
      lappend sides $wire
    }
  }
  set sides [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sides]
  foreach edge {south north} side [list [lindex $sides 0] [lindex $sides end]] {
    dict set ring $net_name $edge [list [$side getSWire] [$side xMin] [$side yMin] [$side xMax] [$side yMax] $side]
  }
}

# tap centres on a 10 nm grid, so that both tap edges lie on the 5 nm manufacturing grid
set taps {}
foreach edge {south north} {
  lassign [dict get $ring VDD $edge] - x0 - x1
  for {set tap 0} {$tap < 5} {incr tap} {
    set centre [expr {round(($x0 + ($x1 - $x0) * (2 * $tap + 1) / 10.0) / $grid) * $grid}]
    dict lappend taps VDD [list $edge $centre]
    dict lappend taps VSS [list $edge [expr {$centre + round($tap_offset * $dbu)}]]
  }
}

# TopMetal1 carries 15 mA/um against TopMetal2's 16 mA/um, so the 4 um ring side needs 4.3 um of
# bridge. It is 5 um wide, from the ring's outer edge, which leaves 2 um to the VSS TopMetal1
# straps that end under the VSS ring side.
set bridge_width 5.0
set bridge_space 1.64
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# bridge vias: the ring corner's TopVia2 array, stretched along the ring side
set corner_via ""
foreach via [$block getVias] {
  if {[$via getTopLayer] eq $topmetal2 && [$via hasParams] && [[$via getViaParams] getNumCutRows] == 2 \
      && [[$via getViaParams] getNumCutCols] == 2} {
    set corner_via $via
  }
}
if {$corner_via eq ""} {
  error "no 2 x 2 TopVia2 array at the ring corners to model the bridge vias on"
}
set params [$corner_via getViaParams]
set cut [$params getXCutSize]
set cut_pitch [expr {$cut + [$params getXCutSpacing]}]
set reach [expr {round($via_length * $dbu)}]
set columns [expr {($reach - 2 * [$params getXTopEnclosure] - $cut) / $cut_pitch + 1}]
set enclosure [expr {($reach - $cut - ($columns - 1) * $cut_pitch) / 2}]
$params setNumCutCols $columns
$params setXTopEnclosure $enclosure
$params setXBottomEnclosure $enclosure
set via [odb::dbVia_create $block "tap_bridge_${columns}x2"]
$via setViaGenerateRule [$corner_via getViaGenerateRule]
$via setViaParams $params

foreach edge {south north} {
  lassign [dict get $ring VDD $edge] swire start y0 end y1 side
  set gaps {}
  foreach tap [dict get $taps VSS] {
    lassign $tap tap_edge centre
    if {$tap_edge eq $edge} {
      lappend gaps [expr {$centre - $half - round($gap_space * $dbu)}] [expr {$centre + $half + round($gap_space * $dbu)}]
    }
  }
  set via_y [expr {($y0 + $y1) / 2}]
  if {$edge eq "south"} {
    set bridge_y0 $y0
    set bridge_y1 [expr {$y0 + round($bridge_width * $dbu)}]
  } else {
    set bridge_y0 [expr {$y1 - round($bridge_width * $dbu)}]
    set bridge_y1 $y1
  }

  # the ring's own vias over the gaps and the bridge ends go, as the bridge vias replace them
  set vdd_wires [concat {*}[lmap vdd_swire [$vdd getSWires] {$vdd_swire getWires}]]
  foreach {low high} $gaps {
    foreach wire $vdd_wires {
      if {[$wire isVia] && [via_layers $wire] eq [list $topmetal1 $topmetal2] && [$wire xMax] > $low - $reach \
          && [$wire xMin] < $high + $reach && [$wire yMin] < $y1 && [$wire yMax] > $y0} {
        odb::dbSBox_destroy $wire
      }
    }
  }
  set vdd_wires [concat {*}[lmap vdd_swire [$vdd getSWires] {$vdd_swire getWires}]]

  # the ring side in pieces between the gaps, each gap bridged on TopMetal1
  odb::dbSBox_destroy $side
  foreach {low high} $gaps {
    odb::dbSBox_create $swire $topmetal2 $start $y0 $low $y1 RING
    set start $high

    # A bridge end that stops short of a VDD TopMetal1 strap by less than the spacing runs on
    # over it.
    set bridge_x0 [expr {$low - $reach}]
    set bridge_x1 [expr {$high + $reach}]
    set space [expr {round($bridge_space * $dbu)}]
    foreach wire $vdd_wires {
      if {[$wire isVia] || [$wire getTechLayer] ne $topmetal1 || [$wire yMax] <= $bridge_y0 - $space \
          || [$wire yMin] >= $bridge_y1 + $space} {
        continue
      }
      if {[$wire xMin] >= $bridge_x1 && [$wire xMin] < $bridge_x1 + $space} {
        set bridge_x1 [$wire xMax]
      }
      if {[$wire xMax] <= $bridge_x0 && [$wire xMax] > $bridge_x0 - $space} {
        set bridge_x0 [$wire xMin]
      }
    }
    odb::dbSBox_create $swire $topmetal1 $bridge_x0 $bridge_y0 $bridge_x1 $bridge_y1 RING
    odb::dbSBox_create $swire $via [expr {$low - $reach / 2}] $via_y RING
    odb::dbSBox_create $swire $via [expr {$high + $reach / 2}] $via_y RING

    # VSS must keep its TopMetal1 spacing from the bridge
    foreach vss_wire [concat {*}[lmap vss_swire [$vss getSWires] {$vss_swire getWires}]] {
      if {$topmetal1 in [via_layers $vss_wire] && [$vss_wire xMax] > $bridge_x0 - $space \
          && [$vss_wire xMin] < $bridge_x1 + $space && [$vss_wire yMax] > $bridge_y0 - $space \
          && [$vss_wire yMin] < $bridge_y1 + $space} {
        error [format "VSS TopMetal1 at (%.2f, %.2f) is within %.2f um of the %s bridge at x %.2f" \
          [expr {[$vss_wire xMin] / double($dbu)}] [expr {[$vss_wire yMin] / double($dbu)}] $bridge_space $edge \
          [expr {$low / double($dbu)}]]
      }
    }
  }
  odb::dbSBox_create $swire $topmetal2 $start $y0 $end $y1 RING
}

# taps, each its own TopMetal2 wire under its port
set die [$block getDieArea]
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach tap [dict get $taps $net_name] {
    lassign $tap edge centre
    lassign [dict get $ring $net_name $edge] swire - ring_y0 - ring_y1
    if {$edge eq "south"} {
      set y0 [$die yMin]
      set y1 $ring_y1
    } else {
      set y0 $ring_y0
      set y1 [$die yMax]
    }
    odb::dbSBox_create $swire $topmetal2 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal2 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
    $pin setPlacementStatus FIRM
    dict lappend sources $net_name [format {["TopMetal2", %.3f, %.3f]} [expr {$centre / double($dbu)}] \
      [expr {($ring_y0 + $ring_y1) / 2.0 / $dbu}]]
  }
}

# No other net's TopMetal2 may lie beside a tap, from the die edge to the end of the tap.
set tm2_space 2.0
foreach net_name {VDD VSS} other {VSS VDD} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    foreach swire [[$block findNet $other] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $topmetal2 \
            && [$wire xMax] > [$box xMin] - round($tm2_space * $dbu) && [$wire xMin] < [$box xMax] + round($tm2_space * $dbu) \
            && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          error [format "%s TopMetal2 at (%.2f, %.2f) blocks the %s tap at x %.2f" $other \
            [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] $net_name \
            [expr {[$box xMin] / double($dbu)}]]
        }
      }
    }
  }
}

# the taps as sign-off's supply sources, for its configuration
file mkdir $build_dir/reports
set stream [open $build_dir/reports/power_sources.toml w]
dict for {net_name points} $sources {
  puts $stream "sources.$net_name = \[[join $points {, }]\]"
}
close $stream

write_db $build_dir/pdn.odb
