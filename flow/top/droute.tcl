# Transparency binner top detailed routing

source flow/top/libraries.tcl
open_top_stage 5_4_trunk
set build $::env(TOP_BUILD)
source flow/common/trunk.tcl
read_guides $build/5_3_global_route.guide
drop_power_layer_guides

# Route in detail
set_routing_layers -signal M2-M7 -clock M6-M7
# The router keeps to the layers of set_routing_layers; its own layer options are deprecated (DRT-0509).
# A report after each iteration shows where the violations stay while the run goes on.
# TOP_ROUTE_END_ITER caps the router's iterations for a quick database that still has violations; the default
# is the router's own limit.
set end_iter [expr {[info exists ::env(TOP_ROUTE_END_ITER)] ? $::env(TOP_ROUTE_END_ITER) : 64}]
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1

# Hand the trunk back as routed wire
trunk::release

write_db $build/6_route.odb
