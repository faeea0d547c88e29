# a small picture for the run records; LEVEL, ODB and IMAGE name the block, database and file
source [file dirname [info script]]/$::env(LEVEL)/setup.tcl
read_db $::env(ODB)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}

# cells only, or with the signal wires when WIRES is 1
if {[info exists ::env(WIRES)] && $::env(WIRES) eq "1"} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
}
set width 640
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -area $area -width $width $::env(IMAGE)
exit
