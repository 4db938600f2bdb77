# Ivinghoe-TCU specification limits (level tcu, flat block)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x28 = 1.5

# Core clock and the AXI4-Lite clock divided from it
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Update stream
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Stage-group return buses
[[timing.port]]
name = ["sg*_rtn_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# Stage-group write buses and version
[[timing.port]]
name = ["sg*_wr_*", "sg*_version"]
modes = ["func"]
output_ns = [0.0, 0.36]

# AXI4-Lite, on the divided clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Resets, status and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained commit rate on the workload run
[[goal]]
figure = "bench_entries_per_cycle"
min = 0.99

# Outline fixed at RTL freeze: 3:1, sized for 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 49500
max = 49600
