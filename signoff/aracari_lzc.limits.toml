# Aracari-LZC hard macro: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.695

# Core clock, 115 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# Fabric clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Pixel stream from the abutting image hub
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Bitstream to the abutting image hub
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite control, its reset release and the interrupt, on the fabric
[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports, every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: a fully coded tile leaves at worst every 65536 / lanes core cycles
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "bench_tile_cycles"
max = 32768

[[goal]]
figure = "tile_lane_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 65536

# Outline fixed at RTL freeze: 1,200 x 1,800 um, 3:2 with the long edge west
[[goal]]
figure = "die_area_um2"
max = 2160000
