# Transparency binner top level: limits of the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 11,000-cell estimate of the top's own logic
cells = 22000

# Static IR: 2.0% of the 2.5% per-rail budget at the top
[limits]
ir_drop_pct = 2.0

# Top signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks, asynchronous to each other; setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Primitive intake: 45% of the gpu_clk period outside
[[timing.port]]
name = "intake_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Resolve request: 45% outside
[[timing.port]]
name = "resolve_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sorted-list output: 40% outside
[[timing.port]]
name = "list_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# L2 fabric return bus: 50% of the fab_clk period on each side
[[timing.port]]
name = "fab_in_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fab_out_*"
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB: 50% of the pclk period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained insert rate while inserts hit open buckets: four a cycle
[[goal]]
figure = "bench_inserts_per_cycle"
min = 4.0

# Outline fixed at RTL freeze: 586.980 x 287.280 um (2.04:1), two rows of four slices around the spine
[[goal]]
figure = "die_area_um2"
max = 168628
