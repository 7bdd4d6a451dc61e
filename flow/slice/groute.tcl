# Slice global routing and repair

set build $::env(SLICE_BUILD)
read_db $build/5_cts.odb
source flow/slice/libraries.tcl
source flow/slice/settings.tcl

# Keep the padding of clock gates and wide cells through legalisation
# Without it, the legalisation after repair let 253 padded cells of the slice (slice-eco-2) and 218 of the top
# (top-route-3) lose their free site.
source flow/common/padding.tcl
padding::apply
set ::clock_tree_built 1
read_sdc flow/sdc/tbin_slice_func.sdc
read_sdc flow/sdc/tbin_slice_scan_off.sdc
set_propagated_clock [all_clocks]

# Route signals on M2 to M6 and the clock on M5 and M6
# Clock nets keep to the trunk layers, so their only lower wires are the via stacks of pin access.
set_routing_layers -signal M2-M6 -clock M5-M6
# Derate M2 and M3 more than the upper layers
# Detailed routing of the first run spent most of its time on M2 and M3, which global routing had filled to about
# half while M4 to M6 stayed under a quarter, so the lower layers are given less room here.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
# Leave M6 underated, since derating it took the last track of the rows beside the straps from the clock trunk.
set_global_routing_layer_adjustment M6 0
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# Repair timing on global routes
estimate_parasitics -global_routing
# Keep 15 ps of setup in hand, since the ECO's repair finds no move on the chunk table's paths once they are
# routed, and routing moved them by about 15 ps (slice-eco-5).
repair_timing -setup -skip_pin_swap -setup_margin 15
repair_timing -hold -hold_margin 10

# Repair shift hold with scan_en free
# Hold checks do not depend on the period, so the functional constraints with scan_en free time the QN to SI paths
# of the chains and scan_en's own paths exactly as the shift mode does. Their setup belongs to the 10 ns shift
# period, so it is left out here.
source flow/slice/scan_enable.tcl
repair_timing -hold -hold_margin 10

# Legalize the repairs and reroute the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_incremental.rpt

# Connect supplies of the cells added above
global_connect
write_guides $build/6_1_groute.guide
write_db $build/6_1_groute.odb
