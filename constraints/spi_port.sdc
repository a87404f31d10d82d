# HOST INPUTS
# A mode 0 host launches MOSI and chip select on the falling SCK edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs

# HOST OUTPUTS
# MISO is launched on the rising SCK edge and sampled by the host on the next one.
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# The MISO driver is enabled straight from chip select, and the host first samples MISO in the
# turnaround byte, at least sixteen SCK periods after chip select falls.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# Hold stays on the launching edge.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# INTERRUPT
# spi_irq_n is a level from core-domain status, which the host reads without SCK.
set_max_delay 8.680 -ignore_clock_latency -to [get_ports spi_irq_n]
# Hold has no meaning for an output that no clock times.
set_false_path -hold -to [get_ports spi_irq_n]
