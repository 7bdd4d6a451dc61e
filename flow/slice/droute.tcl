# Slice detailed routing

set build $::env(SLICE_BUILD)
read_db $build/6_1_trunk.odb
source flow/slice/libraries.tcl
source flow/common/trunk.tcl
read_guides $build/6_1_groute.guide
set_routing_layers -signal M2-M6 -clock M5-M6

# Route every net round the fixed clock trunk
# The kit's technology LEF has no antenna rules, so no antenna repair follows.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
trunk::release

write_db $build/6_route.odb
