# bfs_tile limits, from the statement of work
kind = "block"
kit = "asap7"

# Size check ceiling, twice the planned 80,000 cells
cells = 160000

# Core clock, 1.5 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

# Register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift and capture, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# AXI read master, the memory fabric is far
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Network flits, the router adjoins
[[timing.port]]
name = ["net_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register ring and the BIST status outputs, both on the ring clock
[[timing.port]]
name = ["ring_*", "mbist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift and capture, against the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Drivers and loads of the remaining ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Static drop of 3% at 1.25 times the workload's power, which is 2.4% at the workload's own power
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Uncharacterized SRAM power at full activity, so power and drop figures are estimates
[power]
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_32x46 = 0.8

# Visits accepted per cycle per walker, uniform local destinations
[[goal]]
figure = "bench_visit_rate"
min = 0.75

# Outline fixed at RTL freeze, 250 x 300 um from the starting utilization of 56%
[[goal]]
figure = "die_area_um2"
max = 75000
