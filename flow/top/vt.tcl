# Transparency binner top VT swap on the ECO database

source flow/top/libraries.tcl
source flow/common/eco.tcl
source flow/common/vt.tcl
open_top_stage 6_eco
set build $::env(TOP_BUILD)

# Read constraints against the built tree
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]

# Time on the ECO's extracted parasitics, read for each corner and again after each round of swaps
proc eco::read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/6_eco.spef
  }
}
eco::read_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Close the last hold misses without moving a wire
# The ECO times its new nets without wires and then routes every net again, so top-route-10 left two hold
# misses of 1 and 2 ps that only the extracted database shows. Hold is swapped to 5 ps, because the
# project's extraction reads vias with less resistance than sign-off's.
set swapped [eco::swap_vt_on_hold_paths 5]
puts "vt: $swapped cells swapped to RVT"

# Swap the drivers of the last slew misses to SLVT
# The ECO repairs slew to 250 ps before it routes every net again, and in clean-2 one port buffer (BUFx2) that
# drives 117 um from the north port row to the spine ended at 344.7 ps against the limit of 320. The project's
# extraction read that slew as sign-off did, so drivers are swapped only for pins over 310 ps, and hold is
# reported again afterwards.
set_max_transition 310 [current_design]
set swapped [eco::swap_vt_on_slew]
puts "vt: $swapped slew drivers swapped to SLVT"
eco::read_parasitics

# Hold the SLVT share under the specification's limit of 25%
# The clock tree, the repairs and the ECO pick SLVT cells freely, so cells with 30 ps of setup slack and outputs
# under 250 ps of slew go back to LVT until the share is 24.5% or less.
eco::hold_slvt_share 24.5 30 250
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db $build/6_vt.odb
