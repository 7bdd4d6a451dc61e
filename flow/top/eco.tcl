# Transparency binner top ECO on the routed database

source flow/top/libraries.tcl
source flow/common/eco.tcl
source flow/common/trunk.tcl
open_top_stage 6_route

# Keep the padding of clock gates and wide cells through legalisation
source flow/common/padding.tcl
padding::apply
set build $::env(TOP_BUILD)

# Keep repair away from cells without scan twins or with poor pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read constraints against the built tree
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]

# Time on the extracted parasitics, read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_route.spef
}

# Report timing before the ECO
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Repair slew, setup and hold on the routed design
# Global routing starts with the layers and derating of the global-routing stage, so the new nets get guides.
set before [eco::snapshot]
set_routing_layers -signal M2-M8 -clock M6-M7
source flow/top/route_derating.tcl
global_route -start_incremental

# Delay the clock gates whose registers arrive early
# On top-route-9 the top's gated branches spread over 108 ps at SS on the routed database, from gate clock pins
# that the tree builder had balanced on estimated wires, and set gpu_clk skew across the hierarchy to 108.2 ps.
# The window leaves room for the slices' own spread and for the change when every net is routed again.
eco::delay_early_gates gpu_clk slow 75 BUFx2_ASAP7_75t_R

# Every net is routed again after repair, which moved hold at FF by up to 18 ps and setup by 14 ps in
# top-route-7, so setup is repaired with 20 ps to spare and hold with 10. A hold margin of 20 ps took 3,236
# buffers, nearly all on scan paths between neighbouring flops, and the spine's global route then overflowed
# (top-route-8).
# Slew is repaired to 250 ps. Routed again, the APB inputs of top-route-9 gained 38% of capacitance from new
# neighbours in their channel and went from 257 to 355 ps.
set_max_transition 250 [current_design]
repair_design
# Upsize the weak drivers of slew violators before setup repair, which times the new sizes on the extracted
# wires.
eco::upsize_slew_drivers BUFx6f_ASAP7_75t_L
# Buffer the nets that cross a row of slices above 200 ps halfway, in the channel rows. They run on M3 in the
# channels, where a 160 um net of top-route-9 went from 208 to 331 ps when routed again.
set_max_transition 200 [current_design]
eco::buffer_slew_violators BUFx4_ASAP7_75t_R eco_channel 50
set_max_transition 250 [current_design]
repair_timing -setup -skip_pin_swap -setup_margin 20
repair_timing -hold -hold_margin 10
eco::buffer_slew_violators BUFx4_ASAP7_75t_R eco_slew

# Legalize the new and resized cells
eco::legalize $before
set moved [eco::moved $before]
puts "eco: [llength $moved] cells new, resized or moved"

# Keep the trunk's wire and unroute every other net
# Routed again only around the repairs, the top's router stopped on a pin without access point in its third
# iteration (top-route-6) and started again from the beginning, as the slice's had. The gate delay buffers make
# new trunk nets, which are routed with the other nets.
eco::keep_trunk [trunk::nets {gpu_clk fab_clk pclk} tbin_slice] $moved route
eco::unroute_all
# Hand the few overflowing routing cells to detailed routing, as the global-route stage does.
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt -allow_congestion
drop_power_layer_guides
global_connect

# Route the changed nets on the top's signal and clock layers
# TOP_ECO_END_ITER caps the router's iterations, since a route that still has violations would otherwise spend
# every iteration on them here.
set_routing_layers -signal M2-M7 -clock M6-M7
set end_iter [expr {[info exists ::env(TOP_ECO_END_ITER)] ? $::env(TOP_ECO_END_ITER) : 64}]
eco::route $build/eco_drc.rpt $end_iter
trunk::release

write_db $build/6_eco.odb
