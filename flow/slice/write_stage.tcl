# Slice stage output

# Write the database, DEF and netlist, then extract parasitics
# The database is written first, because extraction drops the router's patches.
proc write_slice_stage {name} {
  global build platform
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
}
