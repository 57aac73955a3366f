# Gingham-EQ three-tap derivative sign-off limits

kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for IR analysis
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 3.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock pin, south edge
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# Sample input, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

# Soft symbols, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4.0

# Configuration and reset, north edge
[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, loop latency and update rate
[[goal]]
figure = "bench_symbols_per_clock"
min = 1.0

[[goal]]
figure = "bench_loop_latency"
max = 12

[[goal]]
figure = "clocks_per_update_per_tap"
value = "bench_clocks_per_update / bench_taps"
max = 1024

# Filter length of the derivative
[[goal]]
figure = "bench_taps"
min = 3
max = 3

# Outline from the first synthesis: 52% utilization, 2:1, die 257.04 x 130.68 um
[[goal]]
figure = "die_area_um2"
max = 33590
