# Top constraints for repair

read_sdc flow/sdc/tbin_top_func.sdc
read_sdc flow/sdc/tbin_top_scan.sdc

# Free the scan enable
# Repair leaves a net under case analysis unbuffered, and scan_en reaches every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
# scan_en changes only while every clock runs at 10 ns, where the shift mode leaves it free and times its setup, so
# the flow keeps only its hold check.
set_false_path -setup -from [get_ports scan_en]
# With the enable free, scan-in pins would be timed at functional rates, which shift never runs at.
set_false_path -setup -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]

# Hold slew under the sign-off's limit
# The kit's Liberty allows more than the 320 ps that sign-off holds every pin to, so repair aims 20 ps lower.
# Repaired against the Liberty's limit on placement estimates, 143 pins of top-route-6 ended over 320 ps once routed.
set_max_transition 300 [current_design]
