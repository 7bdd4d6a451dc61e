# Top timing view of one corner

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DATABASE)
source flow/handoff/libraries.tcl
read_handoff_liberty $corner $::env(HANDOFF_SLICE_VIEWS)

# Read the functional constraints
# The session runs with TBIN_VIEWS set, so the constraints leave out the driving cell that write_timing_model would
# count into every input arc.
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# Time on the extracted parasitics with the built tree
# The model takes the tree's latency into every arc, so the source latency is left out.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -scene $corner -library_name tbin_top_$corner -cell_name tbin_top $::env(HANDOFF_LIB)
puts "top_view: wrote $corner view to $::env(HANDOFF_LIB)"
