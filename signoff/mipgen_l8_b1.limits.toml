kind = "block"
kit = "asap7"
cells = 141400

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 4.0

# clocks, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# clocks, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# tile stream, west edge, tile buffer adjacent
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# mip stream, east edge, store unit across a channel
[[timing.port]]
name = ["mip_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 10

# apb, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports, and every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# sustained throughput at eight lanes, one beat a cycle
[[goal]]
figure = "tile_cycles_x_lanes"
value = "bench_tile_cycles * bench_lanes"
max = 1024

[[goal]]
figure = "tile_cycles"
value = "bench_tile_cycles"
max = 128

[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 8

# the eight-lane outline of release 1.3, kept by the metal-only stepping
[[goal]]
figure = "die_area_um2"
max = 34773
