# Transparency binner slice: limits of the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 23,000-cell estimate
cells = 46000

# Static IR: 0.5% of the 2.5% per-rail budget inside the slice
[limits]
ir_drop_pct = 0.5

# Slice signal and supply layers: M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power counted for IR analysis
[power]
macro_mw.fakeram_256x64 = 3.0

# Functional clock: 800 MHz, setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline fixed at RTL freeze: 137.970 x 114.210 um, 50% utilization at start
[[goal]]
figure = "die_area_um2"
max = 15758
