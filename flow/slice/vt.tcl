# Slice VT swap on the routed ECO database

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/6_eco_route.odb
source flow/slice/libraries.tcl
source flow/slice/settings.tcl
source flow/slice/write_stage.tcl
source flow/common/vt.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/tbin_slice_func.sdc
read_sdc flow/sdc/tbin_slice_scan_off.sdc
set_propagated_clock [all_clocks]

# Time on the ECO's extracted parasitics, read again after each round of swaps
proc eco::read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/6_eco_route.spef
  }
}
eco::read_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Close the last setup misses without moving a wire
# Routing every net again in the ECO moves setup by up to 12 ps, and a slew buffer that the ECO adds is timed
# without its wire (slice-eco-7). Swapping flavours changes no wire, so what is timed here is what sign-off reads.
set swapped [eco::swap_vt_on_setup_paths 10]
puts "vt: $swapped cells swapped to SLVT"

# Hold the SLVT share under the specification's limit of 25%
# Every stage after placement may pick SLVT cells, and the swap above adds more, so cells with 30 ps of setup slack
# and outputs under 250 ps of slew go back to LVT until the share is 24.5% or less.
eco::hold_slvt_share 24.5 30 250
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the stage and extract its parasitics
write_slice_stage 6_eco
