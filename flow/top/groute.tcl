# Transparency binner top global routing and repair

source flow/top/libraries.tcl
open_top_stage 5_cts

# Keep the padding of clock gates and wide cells through legalisation
# Without it, the legalisation after repair let 253 padded cells of the slice (slice-eco-2) and 218 of the top
# (top-route-3) lose their free site.
source flow/common/padding.tcl
padding::apply
set build $::env(TOP_BUILD)

# Keep repair away from cells without scan twins or with poor pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read constraints against the built tree
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M6 and M7
# Clock nets get the trunk layers. The router takes M7 capacity from the track grid, which already leaves out
# every reserved track.
# The global router gives no M7 capacity over a block whose obstructions reach M6 when M7 is its top layer, so
# every net to the north and south ports piled up on the blocked M3 and M5 over the slices. M8 is therefore in
# its layer range with all of its capacity taken away, and detailed routing is held to M7 below.
set_routing_layers -signal M2-M8 -clock M6-M7
# The spine's M6 overflowed by about 1,000 over the collect FIFOs after the tree's hold buffers, and the
# router's extra iterations took four minutes each there. Upper layers are derated less, and the few cells
# left over are handed to detailed routing.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
set_global_routing_layer_adjustment M8 1.0
# Assign clock nets to layers first
# Layer assignment moves a clock net off M6 and M7 for its whole length once one of its edges finds no free M6
# track, and by default it assigns the long trunk nets after the spine's signal nets (top-trunk-probe-1).
global_route -congestion_report_file $build/route_congestion.rpt -verbose -allow_congestion -congestion_iterations 10 \
  -resistance_aware

# Repair slew and timing on global routes
# Routes longer than the placement's estimates, across the spine to the slice pins, pushed nets over the slew limit
# that nothing repaired before the ECO.
estimate_parasitics -global_routing
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route_congestion_incremental.rpt
global_connect

# Report timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
write_guides $build/5_3_global_route.guide
write_db $build/5_3_global_route.odb
