# Transparency binner top clock trunk route

source flow/top/libraries.tcl
open_top_stage 5_3_global_route
set build $::env(TOP_BUILD)
source flow/common/eco.tcl
source flow/common/trunk.tcl

# Leave out the global router's M8 guides
# They stop detailed routing (DRT-0155), as in the detailed route stage.
set in [open $build/5_3_global_route.guide]
set out [open $build/5_4_trunk_layers.guide w]
while {[gets $in line] >= 0} {
  if {![string match "* M8" $line]} {
    puts $out $line
  }
}
close $in
close $out

# Route the trunks of every clock alone on M6 and M7
# M5 is blocked too, outside windows that reach 0.45 um each way, since its power straps can stand over a pin.
# The route stops after a few iterations, and a net that still has violations loses its wire and is routed with
# the other nets, because the last violations at blockage edges took hours to clear or never did (trunk-probe-3).
set_routing_layers -signal M2-M7 -clock M6-M7
set end_iter [expr {[info exists ::env(TOP_TRUNK_END_ITER)] ? $::env(TOP_TRUNK_END_ITER) : 8}]
trunk::route_alone [trunk::nets {gpu_clk fab_clk pclk} tbin_slice] $build/5_4_trunk_layers.guide \
  $build/5_4_trunk.guide {M2 {0.45 0.1} M3 {0.45 0.1} M4 {0.45 0.1} M5 {0.45 0.45}} $build/trunk_drc.rpt \
  $end_iter route

write_db $build/5_4_trunk.odb
