# Transparency binner top clock trunk route

source flow/top/libraries.tcl
set pass $::env(TRUNK_PASS)
set passes $::env(TRUNK_PASSES)
set build $::env(TOP_BUILD)
set input [expr {$pass == 1 ? "5_3_global_route" : "5_4_trunk_[expr {$pass - 1}]"}]
set output [expr {$pass == $passes ? "$build/5_4_trunk.odb" : "$build/5_4_trunk_$pass.odb"}]
open_top_stage $input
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

# Route the trunks of every clock alone on M6 and M7, then route the nets that leave them again
# M5 is blocked too, outside windows that reach 0.45 um each way, since its power straps can stand over a pin.
# The first route stops after a few iterations, and a net that still has violations loses its wire and is routed
# with the other nets, because the last violations at blockage edges took hours to clear or never did
# (trunk-probe-3).
set_routing_layers -signal M2-M7 -clock M6-M7
set end_iter [expr {[info exists ::env(TOP_TRUNK_END_ITER)] ? $::env(TOP_TRUNK_END_ITER) : 8}]
set nets [trunk::nets {gpu_clk fab_clk pclk} tbin_slice]
set windows {M2 {0.45 0.1} M3 {0.45 0.1} M4 {0.45 0.1} M5 {0.45 0.45}}
if {$pass == 1} {
  trunk::route_alone $nets $build/5_4_trunk_layers.guide $build/5_4_trunk.guide $windows $build/trunk_drc.rpt \
    $end_iter route
  write_db $output
} elseif {[trunk::route_again $nets M6 0.5 $build/5_4_trunk_layers.guide $build/5_4_trunk.guide $windows \
    $build/trunk_drc_$pass.rpt $end_iter]} {
  write_db $output
} else {
  puts "trunk: pass $pass left violations, so the database of the pass before stands"
  file copy -force $build/$input.odb $output
}
