# Extraction of a routed database in a session of its own, for the ECO stages. OpenRCX rewrites
# the encoding of the wires that it reads, and this OpenROAD's detailed router then misreads a
# turn whose next point carries a wire extension as a diagonal wire and stops (DRT-1010). A
# session that routes again therefore reads its parasitics from the file written here, and
# extracts only after its own detailed route.
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl
set_thread_count $threads
read_db $build_dir/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/routed.spef
