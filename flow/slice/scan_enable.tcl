# Slice scan enable free for hold repair

# Release scan_en from its functional case analysis
unset_case_analysis [get_ports scan_en]

# Leave out the setup checks that belong to the 10 ns shift period
# scan_en changes only while the clock runs at 10 ns, and the scan-in pins see data only while shifting.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
