# Transparency binner top placement

source flow/common/scan.tcl
source flow/common/padding.tcl
source flow/top/libraries.tcl
open_top_stage 3_scan
set build $::env(TOP_BUILD)

# Keep repair away from cells without scan twins or with poor pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source flow/top/constraints.tcl

# Estimate wires on the top's layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M6

# Pad clock gates and wide cells
padding::apply

# Place globally
# Timing-driven placement diverged inside the fences (GPL-0307) in two of three runs, so timing is repaired after
# global placement instead.
global_placement -density 0.45

# Release the fences
# The legalizer crashes on padded cells inside a group, so the fences guide global placement only and the
# legalizer keeps cells near where it put them.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Stitch the top's own chains by location
set scan_ports {}
for {set bit 160} {$bit < 176} {incr bit} {
  lappend scan_ports $bit
}
scan::stitch $scan_ports 400 {*_sync/meta*} $build/scan_chains.txt
global_connect

# Buffer ports and repair slew, capacitance and fanout
# Slew is repaired to 80% of the limit. On top-route-9, the routed APB inputs carried 38% more coupling capacitance
# after the ECO had routed every net again than before it, and reached 355 ps at sign-off from 224 ps estimated here.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20

# Legalize
detailed_placement
check_placement -verbose

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Repair the nets that legalization stretched
# Port buffers move from the die edge into the spine rows, which lengthens their nets after the first repair.
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/place_paths.rpt
check_setup -verbose > $build/place_check_setup.rpt
report_design_area

write_db $build/4_place.odb
