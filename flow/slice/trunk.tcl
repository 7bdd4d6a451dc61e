# Slice clock trunk route

set build $::env(SLICE_BUILD)
set pass $::env(TRUNK_PASS)
set passes $::env(TRUNK_PASSES)
set input [expr {$pass == 1 ? "$build/6_1_groute.odb" : "$build/6_1_trunk_[expr {$pass - 1}].odb"}]
set output [expr {$pass == $passes ? "$build/6_1_trunk.odb" : "$build/6_1_trunk_$pass.odb"}]
read_db $input
source flow/slice/libraries.tcl
source flow/common/eco.tcl
source flow/common/trunk.tcl
set_routing_layers -signal M2-M6 -clock M5-M6
set nets [trunk::nets gpu_clk {}]
set windows {M2 {0.45 0.05} M3 {0.45 0.05} M4 {0.45 0.05}}

# Route the gpu_clk trunk alone on M5 and M6, then route the nets that leave them again
# A window reaches 0.45 um along its layer and 0.05 um across, so a jog inside it stays within the 0.5 um of pin
# access that the clock-trunk layer rule allows.
if {$pass == 1} {
  trunk::route_alone $nets $build/6_1_groute.guide $build/6_1_trunk.guide $windows $build/trunk_drc.rpt
  write_db $output
} elseif {[trunk::route_again $nets M5 0.5 $build/6_1_groute.guide $build/6_1_trunk.guide $windows \
    $build/trunk_drc_$pass.rpt 64]} {
  write_db $output
} else {
  puts "trunk: pass $pass left violations, so the database of the pass before stands"
  file copy -force $input $output
}
