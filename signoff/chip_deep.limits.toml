# Chip, deep-FIFO derivative: limits from the specification
# Release 2.1's chip limits at 133.3 MHz, with the derivative's outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 16000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 7.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["out_clk", "out_clk_fwd"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["out_data*", "out_valid", "out_last", "out_clk_fwd"]
modes = ["func"]
output_ns = [-1.0, 4.5]
load_ff = 10000

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_throughput_mbps"
min = 316.0

# Outline of the deep-FIFO floorplan: the core keeps its 1,572.48 um width, and the horizontal
# channel grows to hold the 385.37 um FIFO, for a core of 1,772.82 um and a die of
# 2,332.80 x 2,536.38 um (5.917e6 um2), with up to three rows more for the channel's routes.
# About 1,435,000 um2 of cells and macros, so the core is at about 51.5%.
[[goal]]
figure = "die_area_um2"
max = 5.95e6
