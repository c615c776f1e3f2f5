# Coucal-VENC limits, from the specification's targets
kind = "block"
kit = "asap7"

# cell ceiling, twice the first plan of about 50,000 cells as placed
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# pixel stream from the tile fetch DMA, core clock
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# bitstream to the writer across the fabric, core clock
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite slave and interrupt, fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput: core cycles per 64x64 tile plane
[[goal]]
figure = "bench_tile_cycles"
max = 2048

# outline fixed at RTL freeze: the L at 52% utilization, in a 284.202 x 216.0 um bounding box
[[goal]]
figure = "die_area_um2"
max = 61388

# SRAM power for the static IR analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
