kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk_a"
modes = ["func_a"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_a"
modes = ["func_b", "shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_b"
modes = ["func_b"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_b"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_b"
modes = ["func_a"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["func_a"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["func_b"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "rx_clk"
modes = ["func_a"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "rx_clk"
modes = ["func_b"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "tx_clk"
modes = ["func_a"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "tx_clk"
modes = ["func_b"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.clock]]
name = "spi_sclk"
modes = ["func_a", "func_b"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "spi_sclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_slice_start"]
modes = ["func_a", "func_b"]
input_ns = [0.6, 7.5]

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_slice_start"]
modes = ["func_a", "func_b"]
output_ns = [-1.0, 7.0]
load_ff = 10000.0

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func_a", "func_b"]
output_ns = [0.0, 22.0]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_mcells_per_s"
min = 120.0

# OUTLINE
# Die fixed at RTL freeze: four partitions of the 52% outline, 40 um channels,
# the receive and transmit strips and the pad ring, 3,416 x 3,702 um.
[[goal]]
figure = "die_area_um2"
max = 12650000.0
