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
name = ["scan_en", "test_mode", "rst_n"]
modes = ["shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["sin0_data[0]", "sin0_data[1]", "sin0_data[2]", "sin0_data[3]", "sin1_data[0]", "sin1_data[1]", "sin1_data[2]", "sin1_data[3]"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["sout0_data[0]", "sout0_data[1]", "sout0_data[2]", "sout0_data[3]", "sout1_data[0]", "sout1_data[1]", "sout1_data[2]", "sout1_data[3]"]
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_iso_share_pct"
min = 79.0

[[goal]]
figure = "die_area_um2"
min = 8580000.0
max = 8590000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um - die_height_um"
min = 0.0
max = 0.0
