# TEST PORTS
# In capture the tester times every signal port against the core_clk pad.
set test_inputs [get_ports {phy_sysclk phy_ctl[*] phy_d[*] phy_linkon sin0_data[*] sin0_valid sin0_start sin1_data[*] sin1_valid sin1_start spi_sck spi_cs_n spi_mosi}]
set test_outputs [get_ports {phy_ctl[*] phy_d[*] phy_lreq phy_lps sin0_ready sin1_ready sout0_* sout1_* spi_miso spi_irq_n}]
set_input_delay -clock core_clk -max 8.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 8.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# SPI ENABLE
# The MISO driver is enabled straight from chip select, and the tester strobes MISO no earlier than
# one period after it changes chip select.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# Hold stays on the launching edge.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
