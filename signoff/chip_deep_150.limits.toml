# Chip, deep-FIFO derivative, 150 MHz grade: limits from the specification
# The same die, pads and package as the derivative's 133.3 MHz grade; only the core clock is faster.
kind = "block"
kit = "ihp-sg13g2"
cells = 16000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 6.666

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
period_ns = 6.666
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

# 4 lanes x 19 bits every 32 cycles of 6.666 ns, with the 133.3 MHz grade's margin
[[goal]]
figure = "bench_throughput_mbps"
min = 355.5

# The deep-FIFO derivative's outline at 133.3 MHz
[[goal]]
figure = "die_area_um2"
max = 5.95e6
