# Transparency binner top extraction of the routed database
# Extraction runs in a session of its own, because it drops the router's patches from the database in memory.

source flow/top/libraries.tcl
open_top_stage 6_route
set build $::env(TOP_BUILD)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
