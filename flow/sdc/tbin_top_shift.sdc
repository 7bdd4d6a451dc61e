# Transparency binner top, scan shift mode

# Create clocks
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Set uncertainty
set_clock_uncertainty -setup 300 [get_clocks {gpu_clk fab_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {gpu_clk fab_clk pclk}]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Leave the scan path free
# scan_en is not held here, so this mode times the shift paths, the capture paths at the shift period and scan_en
# itself from its port to every scan-enable and clock-gate test-enable pin.

# Set drivers and loads
# The abstract views are written with TBIN_VIEWS set, because write_timing_model would count the driving cell into every arc.
if {![info exists ::env(TBIN_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# gpu_clk: intake, resolve and sorted list
set gpu_outside [at_mean_arrival gpu_clk]
set gpu_inputs [get_ports {intake_valid intake_data[*] resolve_valid resolve_data[*] list_ready}]
set gpu_outputs [get_ports {intake_ready resolve_ready list_valid list_data[*]}]
set_input_delay {*}$gpu_outside -max 5000 $gpu_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_inputs
set_output_delay {*}$gpu_outside -max 5000 $gpu_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_outputs

# fab_clk: fabric return bus
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 5000 [get_ports {fab_in_valid fab_in_data[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {fab_in_valid fab_in_data[*]}]
set_output_delay {*}$fab_outside -max 5000 [get_ports {fab_out_valid fab_out_data[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {fab_out_valid fab_out_data[*]}]

# pclk: APB
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Resets
# Each reset is asserted asynchronously and released through its own tbin_reset_sync, so the port gets a bound of one
# 10 ns period of its domain instead of a clocked budget, and no hold check. The bound also covers the path through the
# synchronizer's asynchronous clear to the ready and valid outputs, less the output delay of the port.
set_max_delay 10000 -ignore_clock_latency -from [get_ports gpu_rst_n]
# Asynchronous assertion has no hold relation to gpu_clk.
set_false_path -hold -from [get_ports gpu_rst_n]
# fab_rst_n is released through the fabric reset synchronizer, bounded by one fab_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n]
# Asynchronous assertion has no hold relation to fab_clk.
set_false_path -hold -from [get_ports fab_rst_n]
# presetn is released through the APB reset synchronizer, bounded by one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Asynchronous assertion has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# Crossings between pclk and gpu_clk
# The tester runs the clocks without a phase relation, so the handshake keeps its bound of one gpu_clk period, 10 ns
# in this mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks gpu_clk]
# The two clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks gpu_clk]
# Read data and the acknowledge toggle return held until the next request, so one gpu_clk period bounds the wire.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks gpu_clk] -to [get_clocks pclk]
# The two clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks pclk]
