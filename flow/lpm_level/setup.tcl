set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/settings.tcl
source $flow_dir/lib/procs.tcl

set design lpm_level
set build_dir build/$design
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}
set synth_period_ns 8.695
set max_layer Metal5

# keep-out around every macro
set keepout_x 12.0
set keepout_y $row_height
set reset_roots {rst_n}
# Metal5 capacitance fitted to the extraction of the first full pass; resistance the platform's
set estimate_layer_rc {{Metal5 6.84051E-04 1.814E-04}}
# the four banks' A_BIST_EN pins hold the mode, yet their net is repaired for slew like any other
set repair_free_pins {{*/A_BIST_EN 0}}

# Supply straps on TopMetal1. The offset keeps the die width less twice the offset at 1623.04 um
# modulo the pitch, as on the first 1650.24 um outline, so that the top's mirrored rows keep
# each partition pin 2.36 um beside a pin of the other net, as its grid expects.
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 28.0
