# Slice shift-mode hold

set build $::env(SLICE_BUILD)
read_db $build/5_1_cts.odb
source flow/slice/libraries.tcl
source flow/slice/settings.tcl

# Keep the padding of clock gates and wide cells through legalisation
# Without it, the legalisation after repair let 253 padded cells of the slice (slice-eco-2) and 218 of the top
# (top-route-3) lose their free site.
source flow/common/padding.tcl
padding::apply

# Time the shift mode on the built tree
# Scan inputs are direct QN to SI connections, and scan_en is held low in functional mode, so only this mode shows
# their hold paths and scan_en's.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/sdc/tbin_slice_shift.sdc
set_routing_layers -signal M2-M6 -clock M5-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold at both corners
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report shift-mode timing
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Connect supplies of the cells added above
global_connect
write_db $build/5_cts.odb
