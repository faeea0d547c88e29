source [file dirname [info script]]/setup.tcl
open_stage $build_dir/scan.odb

# ABC's buffers go, repair sizes the nets again after placement
remove_buffers

# die: two bank columns with a 100 um gap, and a logic band between the bank rows. The gap
# holds the control-pin field (see below) and 5 um slivers lie outside the banks.
set bank_width 784.48
set bank_height 191.34
set column_gap 100.0
set die_width [expr {3498 * $site_width}]
# Height gives the specification's 56% utilization on the routed cell area, with the tree, ties
# and repair buffers counted.
set die_height [expr {196 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
make_layer_tracks

# Banks 0 and 1 form the upper row, pins facing down into the band, and banks 2 and 3 the
# mirrored lower row, pins facing up. Each column is centred on its half of the die.
set left_x [on_grid [expr {($die_width - 2 * $bank_width - $column_gap) / 2}] $site_width]
set right_x [on_grid [expr {$left_x + $bank_width + $column_gap + $site_width}] $site_width]
set upper_y [expr {$die_height - $bank_height}]
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
foreach bank $banks x [list $left_x $right_x $left_x $right_x] y [list $upper_y $upper_y 0 0] \
    orientation {R0 R0 MX MX} {
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}
set band_low $bank_height
set band_high $upper_y
set gap_low [expr {$left_x + $bank_width}]
set gap_high $right_x

# Keep-outs: no rows in the side slivers or under a bank, and one free row along each bank's
# pin edge for pin access.
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# The column gap outside the band carries the south pins' wires up to the band, and holds no
# rows: cells there left too few tracks, and rails on the die edge brought the straps' via stacks
# down onto the pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= round($gap_low * $dbu) && [$box xMax] <= round($gap_high * $dbu) &&
      ([$box yMax] <= round($band_low * $dbu) || [$box yMin] >= round($band_high * $dbu))} {
    odb::dbRow_destroy $row
    incr gap_rows
  }
}
puts "rows removed from the column gap: $gap_rows"

# Lookup pins at band height, west in and east out, on Metal3 every second track. Each in_ bit
# stands at exactly the height of its out_ bit, so that the link between two partitions that
# face each other across a channel runs straight over it. Placed freely, the pins of run 015
# took each link bit up or down the top's centre channel by 5 to 104 um, and about 60 such
# wires crossed its middle on Metal2 and Metal4, where the host bus also runs.
set lookup_fields {valid active key array best default subtree version tag}
set lookup_bits {}
foreach field $lookup_fields {
  set names [port_names in_$field]
  if {![llength $names]} {
    set names [lsort -dictionary [port_names "in_$field\\\[*"]]
  }
  foreach name $names {
    lappend lookup_bits [string range $name 3 end]
  }
}
if {[llength $lookup_bits] != [llength [port_names in_*]] || [llength $lookup_bits] != [llength [port_names out_*]]} {
  error "lookup ports: [llength $lookup_bits] matched bits for [llength [port_names in_*]] in_ and [llength [port_names out_*]] out_ ports"
}
set pin_pitch [expr {2 * 0.42}]
set pin_first [expr {round((($band_low + $band_high) / 2 - ([llength $lookup_bits] - 1) * $pin_pitch / 2) / 0.42) * 0.42}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach bit $lookup_bits {
  set y [expr {$pin_first + [lsearch -exact $lookup_bits $bit] * $pin_pitch}]
  place_pin -pin_name in_$bit -layer Metal3 -location [list 0 $y] -pin_size {0.72 0.20} -force_to_die_boundary
  place_pin -pin_name out_$bit -layer Metal3 -location [list $die_width $y] -pin_size {0.72 0.20} \
    -force_to_die_boundary
}

# Everything else sits at the south end of the column gap: 140 pins on Metal2 and Metal4, each
# on every second track, so that a free track lies beside every pin for the top's access vias.
# The 90 um field offers 93 such places on each layer. The clock pin sits at the field's centre
# on Metal4 with 2 um clear on each side, where no other pin is placed.
set south_low [expr {$gap_low + 5}]
set south_high [expr {$gap_high - 5}]
set south_pins {}
foreach pattern {rst_n level_id* wr_* fence_* stat_* bist_* scan_*} {
  lappend south_pins {*}[port_names $pattern]
}
set clock_x [on_grid [expr {($south_low + $south_high) / 2}] $site_width]
set clock_clear 2.0
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -pin_size {0.20 0.80} -force_to_die_boundary
set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names $south_pins
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:[expr {$clock_x - $clock_clear}]-[expr {$clock_x + $clock_clear}]

write_db $build_dir/floorplan.odb
