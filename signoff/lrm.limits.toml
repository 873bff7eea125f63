# long-range match preprocessor, one flat level

kind = "block"
kit = "asap7"

# planned 80,000 cells at 16 lanes; twice that as the ceiling
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro powers for the drop analysis, from the specification
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 1.5 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# input stream, DMA across the die
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# DRAM master, memory NoC
[[timing.port]]
name = "m_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# token port, adjacent LZ stage
[[timing.port]]
name = "tok_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift, from the tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# reset and test pins at the functional clock
[[timing.port]]
name = "*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: 2N/lanes cycles plus drain, on a segment of at least 256 KiB
[[goal]]
figure = "drain_cycles"
value = "bench_segment_cycles - 2.0 * bench_segment_bytes / bench_lanes"
max = 4096

[[goal]]
figure = "bench_segment_bytes"
min = 262144

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

# throughput on repeated data: a segment of at least 256 KiB made of one 4 KiB block repeated, at 300 cycles
# of DRAM latency, takes 2N/lanes cycles plus the same drain
[[goal]]
figure = "repeat_drain_cycles"
value = "bench_repeat_segment_cycles - 2.0 * bench_repeat_segment_bytes / bench_lanes"
max = 4096

[[goal]]
figure = "bench_repeat_segment_bytes"
min = 262144

# outline frozen with the RTL: 398.952 x 249.480 um, notch included
[[goal]]
figure = "die_area_um2"
min = 99530
max = 99531
