kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.680

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = ["sys_clk"]
modes = ["func"]
period_ns = 20.345
uncertainty_ns = [0.05, 0.6104]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["phy_*", "sin*", "sout*"]
modes = ["func"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.345]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_iso_share_pct"
min = 79.0
