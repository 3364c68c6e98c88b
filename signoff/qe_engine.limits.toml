kind = "block"
kit = "asap7"
cells = 100000

[limits]
# 3% per rail at 1.25 times the peak workload's power, since static drop scales with current
ir_drop_pct = 2.4

# core clock, shared with the fabric
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# register port clock, asynchronous to clk
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# axi4 read port
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# response bus
[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak workload: every lane scoring, every macro enabled, the bus toggling every cycle
[power]
workload = "test=peak"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

# surviving windows at eight postings a cycle plus 128 scan cycles, skipped ones at a cycle a term
[[goal]]
figure = "throughput_ratio"
value = "bench_stated_cycles / bench_cycles"
min = 0.95
