# Transparency binner top final database

source flow/top/libraries.tcl
# The final database comes from the VT swap after the ECO unless TOP_FINISH_FROM names another.
open_top_stage [expr {[info exists ::env(TOP_FINISH_FROM)] ? $::env(TOP_FINISH_FROM) : "6_vt"}]
set build $::env(TOP_BUILD)

# Fill empty sites and connect the fill's supplies
source flow/common/fill.tcl
fill::place

# Give port nets their own names
source flow/common/port_nets.tcl
port_nets::rename

# Write the database before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Make the KLayout technology
# Its LEF paths count from the DEF's folder, so the technology is written beside the DEF.
set platform_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend platform_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$platform_lefs $::env(SLICE_LEF) --reference-dir $build >@ stdout 2>@ stderr

# Merge the cell and slice GDS into the final GDS
# A slice without its own GDS would leave eight empty cells, so the stage stops here instead.
set slice_gds [file join [file dirname $::env(SLICE_LEF)] tbin_slice.gds]
if {![file exists $slice_gds]} {
  error "finish: no slice GDS at $slice_gds, so final.gds is not written"
}
set gds_files [list $slice_gds]
foreach flavour {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# The SRAMs inside the slice have no layout, so their empty cells are allowed, as in the slice's own GDS.
set ::env(GDS_ALLOW_EMPTY) "fakeram.*"
exec klayout -zz -rd design_name=tbin_top -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $build/final.gds"
