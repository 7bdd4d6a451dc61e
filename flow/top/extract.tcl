# Transparency binner top extraction of a routed database
# Extraction runs in a session of its own, because it drops the router's patches from the database in memory.
# It reads the routed database unless TOP_EXTRACT_FROM names the ECO's instead.

source flow/top/libraries.tcl
set source [expr {[info exists ::env(TOP_EXTRACT_FROM)] ? $::env(TOP_EXTRACT_FROM) : "6_route"}]
open_top_stage $source
set build $::env(TOP_BUILD)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$source.spef
