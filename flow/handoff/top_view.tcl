# Top timing view of one corner

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DATABASE)
source flow/handoff/libraries.tcl
read_handoff_liberty $corner $::env(HANDOFF_SLICE_VIEWS)

# Read the functional constraints without their driving cells
# write_timing_model would count a driving cell into every input arc. The top's constraints set one without the
# TBIN_VIEWS guard that the slice's have, so the command is stubbed while they are read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  puts "top_view: driving cell [lrange $args 0 end-1] left out of the view"
}
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Time on the extracted parasitics with the built tree
# The model takes the tree's latency into every arc, so the source latency is left out.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -scene $corner -library_name tbin_top_$corner -cell_name tbin_top $::env(HANDOFF_LIB)
puts "top_view: wrote $corner view to $::env(HANDOFF_LIB)"
