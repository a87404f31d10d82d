# TEST PORTS
# In capture the tester times every signal port against the core_clk pad.
set test_inputs [get_ports {phy_sysclk phy_ctl[*] phy_d[*] phy_linkon sin0_data[*] sin0_valid sin0_start sin1_data[*] sin1_valid sin1_start spi_sck}]
set test_outputs [get_ports {phy_ctl[*] phy_d[*] phy_lreq phy_lps sin0_ready sin1_ready sout0_* sout1_* spi_miso spi_irq_n}]
set_input_delay -clock core_clk -max 8.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 8.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# SPI INPUTS
# The tester drives MOSI and chip select from the falling core_clk edge, as a mode 0 host does from
# SCK. From the rising edge the SPI shift register would need about 2 ns of hold delay at fast,
# which costs 5 ns at slow, more than the functional setup room after a falling SCK edge.
set spi_test_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -clock_fall -max 8.0 $spi_test_inputs
set_input_delay -clock core_clk -clock_fall -min 0.0 $spi_test_inputs

# SPI ENABLE
# The MISO driver is enabled straight from chip select, and the tester strobes MISO no earlier than
# one period after it changes chip select.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# Hold stays on the launching edge.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
