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

# five taps per rail on each of the ring's north and south sides, evenly spaced
set tap_length 10.0
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sides {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2" || [$wire getDX] < [$wire getDY]} {
        continue
      }
      lappend sides [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
    }
  }
  set sides [lsort -integer -index 0 $sides]
  foreach side [list [lindex $sides 0] [lindex $sides end]] edge {south north} {
    lassign $side y0 y1 x0 x1
    for {set tap 0} {$tap < 5} {incr tap} {
      # on a 10 nm grid, so that both edges of the pin lie on the 5 nm manufacturing grid
      set grid [expr {round(0.01 * $dbu)}]
      set centre [expr {round(($x0 + ($x1 - $x0) * (2 * $tap + 1) / 10.0) / $grid) * $grid}]
      set half [expr {round($tap_length * 500)}]
      set bterm [odb::dbBTerm_create $net ${net_name}_${edge}_$tap]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal2 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
      $pin setPlacementStatus FIRM
      dict lappend sources $net_name [format {["TopMetal2", %.3f, %.3f]} [expr {$centre / double($dbu)}] \
        [expr {($y0 + $y1) / 2.0 / $dbu}]]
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
