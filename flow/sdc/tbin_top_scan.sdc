# Transparency binner top, scan ports

source /opt/signoff/sdc.tcl

# Chains by clock domain
# Bits 0 to 159 are the slices' own. The scan script gives the top's bits to its domains in the order of their
# clock names, three chains for the 1,028 fabric flops, twelve for gpu_clk and one for pclk.
set chain_clocks {}
for {set bit 0} {$bit < 176} {incr bit} {
  dict set chain_clocks $bit gpu_clk
}
foreach bit {160 161 162} {
  dict set chain_clocks $bit fab_clk
}
dict set chain_clocks 175 pclk

# Constrain each chain against its clock
# The ports switch only while the tester shifts at 10 ns, where they get half the period. In functional mode
# they are held, and a tenth of the period keeps them timed without a budget that no shift needs.
set share [expr {[get_property [get_clocks gpu_clk] period] >= 10000 ? 0.5 : 0.1}]
foreach clock {gpu_clk fab_clk pclk} {
  set outside [at_mean_arrival $clock]
  set budget [expr {$share * [get_property [get_clocks $clock] period]}]
  set inputs {}
  set outputs {}
  dict for {bit chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend inputs "scan_in\[$bit\]"
      lappend outputs "scan_out\[$bit\]"
    }
  }
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# Time scan_en from the tester on gpu_clk and pclk
# The functional mode holds it at 0. In shift it is free, and it must reach every scan-enable pin within the period.
# Launched on gpu_clk alone, the 79 pclk pins lose their hold check to the crossing's false hold path, so the
# tester's launch is also given on pclk, whose paths to gpu_clk pins keep that false hold path. A launch on fab_clk
# would put a hold check from fab_clk's early tree onto every gpu_clk pin, which no tester edge makes.
foreach clock {gpu_clk pclk} {
  set outside [at_mean_arrival $clock]
  set budget [expr {$share * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}
