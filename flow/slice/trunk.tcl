# Slice clock trunk route

set build $::env(SLICE_BUILD)
read_db $build/6_1_groute.odb
source flow/slice/libraries.tcl
source flow/common/eco.tcl
source flow/common/trunk.tcl

# Route the gpu_clk trunk alone on M5 and M6
# A window reaches 0.45 um along its layer and 0.05 um across, so a jog inside it stays within the 0.5 um of pin
# access that the clock-trunk layer rule allows.
set_routing_layers -signal M2-M6 -clock M5-M6
trunk::route_alone [trunk::nets gpu_clk {}] $build/6_1_groute.guide $build/6_1_trunk.guide \
  {M2 {0.45 0.05} M3 {0.45 0.05} M4 {0.45 0.05}} $build/trunk_drc.rpt

write_db $build/6_1_trunk.odb
