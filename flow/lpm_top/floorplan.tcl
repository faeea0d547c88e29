source [file dirname [info script]]/setup.tcl
open_stage $build_dir/scan.odb

remove_buffers

# Two rows of partitions face a central band. Channels and die margins are 39.84 um wide
# (83 sites) and 37.8 um high (10 rows), under the specification's 40 um.
set dbu [[ord::get_db_block] getDefUnits]
set partition_master [[ord::get_db] findMaster lpm_level]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set channel_x [expr {83 * $site_width}]
set channel_y [expr {10 * $row_height}]
# The band holds the top's logic at about 50% of its free area. At 69 rows the fence table's
# region in the band's centre overflowed on Metal3 and Metal5.
set band_height [expr {80 * $row_height}]
set die_width [expr {3 * $channel_x + 2 * $partition_width}]
set die_height [expr {2 * $channel_y + 2 * $partition_height + $band_height}]
# the core keeps 15 um clear along the die edge for the supply ring
set ring_x [expr {32 * $site_width}]
set ring_y [expr {4 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $ring_x $ring_y [expr {$die_width - $ring_x}] [expr {$die_height - $ring_y}]] \
  -site $site
make_layer_tracks

set west_x $channel_x
set east_x [expr {2 * $channel_x + $partition_width}]
set south_y $channel_y
set band_low [expr {$channel_y + $partition_height}]
set band_high [expr {$band_low + $band_height}]

# The north row is placed R0, so its control pins face the band. The south row is placed R180,
# which also turns its control pins to the band and its lookup input to the east.
set partitions {u_level2 u_level3 u_level4 u_level5}
if {[instances_of lpm_level] ne $partitions} {
  error "expected partitions $partitions, found [instances_of lpm_level]"
}
place_macro -macro_name u_level2 -location [list $west_x $band_high] -orientation R0
place_macro -macro_name u_level3 -location [list $east_x $band_high] -orientation R0
place_macro -macro_name u_level4 -location [list $east_x $south_y] -orientation R180
place_macro -macro_name u_level5 -location [list $west_x $south_y] -orientation R180

# Root table at the band's west end and next-hop table at its east end, both upright with their
# pins facing down into the band's logic.
set macro_gap [expr {2 * $row_height}]
set root [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set root_height [expr {[[[[ord::get_db_block] findInst $root] getMaster] getHeight] / double($dbu)}]
place_macro -macro_name $root -location [list $west_x [expr {$band_high - $macro_gap - $root_height}]] \
  -orientation R0
set nexthop [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set nexthop_master [[[ord::get_db_block] findInst $nexthop] getMaster]
set nexthop_width [expr {[$nexthop_master getWidth] / double($dbu)}]
set nexthop_height [expr {[$nexthop_master getHeight] / double($dbu)}]
place_macro -macro_name $nexthop \
  -location [list [expr {$east_x + $partition_width - $nexthop_width}] \
    [expr {$band_high - $macro_gap - $nexthop_height}]] -orientation R0

# keep-outs: no rows under the partitions or SRAMs, and a row of room around each
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# The channels and margins beside the partitions are for wires and their buffers. Logic that the
# placer spreads into them pulls nets across the partitions, which leave no routing room.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach {low high} [list [$die yMin] [expr {round($band_low * $dbu)}] \
    [expr {round($band_high * $dbu)}] [$die yMax]] {
  set blockage [odb::dbBlockage_create $block [$die xMin] $low [$die xMax] $high]
  $blockage setSoft
}

# Control-pin fields: no cell in the band within five rows of a partition's south-field pins,
# and 10 um beyond them on each side, so that the top's wires reach those pins on straight
# tracks. The seven rows beyond that strip are kept for the field's branch buffers and diodes,
# which the global-route stage places there after opening them: in run 015's first trial a
# clock-tree buffer placed among them took 23 of the route's 63 markers.
set field_depth [expr {12 * $row_height}]
set field_margin 10.0
foreach partition $partitions {
  set inst [$block findInst $partition]
  set box [$inst getBBox]
  set facing_band [expr {[$box yMin] >= round($band_high * $dbu) - 1 ? "south" : "north"}]
  set x0 ""
  set x1 ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {($facing_band eq "south" && [$pin_box yMin] == [$box yMin]) ||
        ($facing_band eq "north" && [$pin_box yMax] == [$box yMax])} {
      set x0 [expr {$x0 eq "" ? [$pin_box xMin] : min($x0, [$pin_box xMin])}]
      set x1 [expr {$x1 eq "" ? [$pin_box xMax] : max($x1, [$pin_box xMax])}]
    }
  }
  if {$x0 eq ""} {
    error "$partition has no pin on the edge that faces the band"
  }
  set x0 [expr {$x0 - round($field_margin * $dbu)}]
  set x1 [expr {$x1 + round($field_margin * $dbu)}]
  if {$facing_band eq "south"} {
    set y1 [$box yMin]
    set y0 [expr {$y1 - round($field_depth * $dbu)}]
  } else {
    set y0 [$box yMax]
    set y1 [expr {$y0 + round($field_depth * $dbu)}]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "control-pin field of %s: x %.2f to %.2f um, no cells from y %.2f to %.2f um" $partition \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# lookup and APB west and result east, at band height
set pin_low [expr {$band_low + 10}]
set pin_high [expr {$band_high - 10}]
set west_pins {}
foreach pattern {lkp_* apb_* presetn} {
  lappend west_pins {*}[port_names $pattern]
}
set_io_pin_constraint -region left:$pin_low-$pin_high -pin_names $west_pins
set_io_pin_constraint -region right:$pin_low-$pin_high -pin_names [port_names res_*]

# host stream and reset north, test ports south, both at the centre channel
set channel_low [expr {$west_x + $partition_width + 2}]
set channel_high [expr {$east_x - 2}]
set south_pins {}
foreach pattern {scan_* test_mode} {
  lappend south_pins {*}[port_names $pattern]
}
set_io_pin_constraint -region bottom:$channel_low-$channel_high -pin_names $south_pins

# The clock pins stand apart, with 2 um clear on each side, so that each trunk leaves its pin at
# twice the minimum spacing: the core clock at the middle of the centre channel's north end,
# the APB clock at the middle of the band's west edge.
set clock_clear 2.0
set clk_x [on_grid [expr {($channel_low + $channel_high) / 2}] $site_width]
set pclk_y [on_grid [expr {($band_low + $band_high) / 2}] $row_height]
place_pin -pin_name clk -layer Metal4 -location [list $clk_x $die_height] -pin_size {0.40 0.80} \
  -force_to_die_boundary
place_pin -pin_name pclk -layer Metal3 -location [list 0 $pclk_y] -pin_size {0.80 0.40} -force_to_die_boundary

# The 69 north pins take every track of the centre channel outside the clock pin's clear strip,
# Metal2 and Metal4 in turn, so that each vertical layer carries at most 35 of them down the
# channel at twice the track pitch. Left to place_pins, 68 of the 69 stood on Metal2 at one-track
# pitch; the channel's Metal2 then had no room for them all, and global routing sent
# host_data[42] round through the north and west margins to the band, about 3 mm, with -0.88 ns
# of setup slack at global route (run 015's second trial of the top).
set track_pitch 0.48
set north_pins [list host_valid]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pins "host_data\[$bit\]"
}
lappend north_pins host_ready rst_n
set first_track [expr {int(ceil(($west_x + $partition_width + 0.5) / $track_pitch))}]
set last_track [expr {int(floor(($east_x - 0.5) / $track_pitch))}]
set slots {}
for {set track $first_track} {$track <= $last_track} {incr track} {
  set x [expr {$track * $track_pitch}]
  if {abs($x - $clk_x) > $clock_clear} {
    lappend slots $x
  }
}
if {[llength $slots] < [llength $north_pins]} {
  error "the centre channel has [llength $slots] tracks for [llength $north_pins] north pins"
}
set spare [expr {([llength $slots] - [llength $north_pins]) / 2}]
set slots [lrange $slots $spare [expr {$spare + [llength $north_pins] - 1}]]
foreach pin_name $north_pins x $slots {
  set layer [expr {[lsearch -exact $north_pins $pin_name] % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $pin_name -layer $layer -location [list $x $die_height] -pin_size {0.20 0.72} \
    -force_to_die_boundary
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
  -exclude top:[expr {$clk_x - $clock_clear}]-[expr {$clk_x + $clock_clear}] \
  -exclude left:[expr {$pclk_y - $clock_clear}]-[expr {$pclk_y + $clock_clear}]

write_db $build_dir/floorplan.odb
