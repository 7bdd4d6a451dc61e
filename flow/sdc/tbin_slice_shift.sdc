# Slice scan shift constraints

source /opt/signoff/sdc.tcl

# gpu_clk at the shift rate
set period 10000
create_clock -name gpu_clk -period $period [get_ports gpu_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# Shift mode
# scan_en is not held, so this mode times the shift paths, the capture paths at the shift period and scan_en itself
# from its port to every scan-enable and clock-gate test-enable pin.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%, because its Liberty is a single typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port groups
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]

# Drive and load at the spine
if {![info exists ::env(TBIN_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $data_outputs

# Spine interface and scan ports
set outside [at_mean_arrival gpu_clk]
set top_share [expr {0.65 * $period}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
