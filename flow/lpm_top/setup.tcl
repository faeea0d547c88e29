set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/settings.tcl
source $flow_dir/lib/procs.tcl

set design lpm_top
set build_dir build/$design
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set blocks {lpm_level}
set synth_period_ns 8.695
set max_layer TopMetal1

# keep-out around every macro
set keepout_x 2.0
set keepout_y $row_height

# Two thirds of the first detailed route's 1,797 markers lay in the band centre (x 1500 to 1700,
# y 800 to 1000 um), mostly Metal2 shorts, with the fence table's nets named in 647 of them, at
# the default density with one site of padding. The top's cells fill 32% of the core outside the
# partitions and SRAMs, so they are spread at a lower density with two sites each side.
set place_density 0.50
set place_pad_cells 2

# Metal4, Metal5 and TopMetal1 capacitance fitted to the extraction of the first full pass, with
# the platform's resistance; TopMetal1 has none in the platform, so its resistance is the kit's
# 0.018 ohm per square at the 1.64 um minimum width
# The top macros' A_BIST_EN pins hold the mode, and sign-off judges slew at a held pin: it read
# 18 slew pins on the BIST enables' nets, up to 5.95 ns at the SRAMs against 1 ns (run 013), when
# they were held constant, so repair sees those pins freed.
set repair_free_pins {{*/A_BIST_EN 0}}

set estimate_layer_rc {{Metal4 6.31424E-04 1.975E-04} {Metal5 6.84051E-04 2.175E-04}
  {TopMetal1 1.098E-05 1.247E-04}}

# The partition's views: the abstract from its placement until its routed views exist. Make
# passes the folder of the views that it depends on.
set block_view_dir build/lpm_level/abstract
if {[info exists ::env(BLOCK_VIEW_DIR)]} {
  set block_view_dir $::env(BLOCK_VIEW_DIR)
}

proc block_view {name kind {corner slow}} {
  global block_view_dir
  if {$kind eq "lef"} {
    set path $block_view_dir/$name.lef
  } else {
    set path $block_view_dir/${name}_$corner.lib
  }
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}
