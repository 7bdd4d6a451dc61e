include = ["signoff/tbin_top.limits.toml", "signoff/tbin_top_bumps.toml"]
design = "designs/tbin_top.json"
patience = 4

[vars]
top_build = "build/tbin_top"
slice_views = "build/tbin_slice/views"
slice_report = "build/signoff/tbin_slice/report.json"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

# Crossings and resets are bounded by one period of their domain at most, 10 ns for pclk and in shift
[timing]
max_delay_ns = 10.0

# Scan ports, at half the period of their chain's clock while shifting and held in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and resets come from the GPU's own buffers
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Functional ports in scan shift, at half the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Memories inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Hardened slice, placed eight times
[[macro]]
name = "tbin_slice"
lef = "$slice_views/tbin_slice.lef"
gds = "$slice_views/tbin_slice.gds"
report = "$slice_report"
lib = { slow = "$slice_views/tbin_slice_slow.lib", typical = "$slice_views/tbin_slice_typical.lib", fast = "$slice_views/tbin_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/tbin_top_func.sdc", "flow/sdc/tbin_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tbin_top_shift.sdc", "flow/sdc/tbin_top_scan.sdc"]

# The key keeps the top 24 bits of the depth
[[allow]]
what = "unread_input"
names = ["intake_data[0]", "intake_data[1]", "intake_data[2]", "intake_data[3]", "intake_data[4]", "intake_data[5]",
  "intake_data[6]", "intake_data[7]"]
reason = "the depth key is depth[31:8], so the low eight bits of the depth are never read"

# APB requests into gpu_clk and their answers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge", "u_registers.busy", "u_registers.gpu_ready"]
reason = "the request and acknowledge levels of the handshake and the two status bits, each through tbin_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_index", "u_apb.request_data"]
reason = "held in pclk from the request's rise until the acknowledge falls; gpu_clk uses them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held in gpu_clk from the execute cycle until the next request; pclk takes it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["gpu_rst_n", "fab_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through tbin_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["gpu_rst_n", "fab_rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains and the tester holds every reset high while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by the scan script after placement"
