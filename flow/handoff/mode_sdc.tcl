# Constraints of one mode as integration reads them

set level $::env(HANDOFF_LEVEL)
set corners {slow typical fast}
read_db $::env(HANDOFF_DATABASE)

# Read every corner's libraries and the one set of parasitics
if {$level eq "tbin_slice"} {
  set ::env(SLICE_CORNERS) $corners
  source flow/slice/libraries.tcl
} else {
  source flow/handoff/libraries.tcl
  read_handoff_liberty $corners $::env(HANDOFF_SLICE_VIEWS)
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's files after the tree, as sign-off does
# The port budgets then count from the mean clock arrival at the registers of all three corners.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# Write the constraints with the sources named
# The committed files source the sign-off tool's arrival helpers, so they cannot be read outside this project.
set written $::env(HANDOFF_OUTPUT).written
write_sdc -no_timestamp $written
set channel [open $written]
set body [read $channel]
close $channel
file delete $written
set channel [open $::env(HANDOFF_OUTPUT) w]
puts $channel "# $level, mode $::env(HANDOFF_MODE), written by flow/handoff/mode_sdc.tcl (make handoff)"
puts $channel "# sources: $::env(HANDOFF_SDC)"
puts $channel "# units: the ASAP7 Liberty's, time in ps and capacitance in fF"
puts -nonewline $channel $body
close $channel
puts "mode_sdc: wrote $::env(HANDOFF_OUTPUT)"
