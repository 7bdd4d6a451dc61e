# Slice finish

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/6_route.odb
source flow/slice/libraries.tcl
source flow/slice/settings.tcl
source flow/slice/write_stage.tcl

# Fill empty sites and connect the fill's supplies
source flow/common/fill.tcl
fill::place

# Write the stage and extract its parasitics
write_slice_stage 6_final
