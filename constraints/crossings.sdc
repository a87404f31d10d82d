# CLOCK DOMAIN CROSSINGS
# Every crossing goes through a sync_2ff or a Gray-pointer FIFO, so each path between two of the
# asynchronous clocks is bounded to one core period and has no hold check.
foreach {launch capture} {
  core_clk sys_clk  sys_clk core_clk
  core_clk spi_clk  spi_clk core_clk
  sys_clk spi_clk   spi_clk sys_clk
} {
  # Bound on one crossing, measured without the clock trees.
  set_max_delay 8.680 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # The two clocks have no phase relation, so a hold check across them is meaningless.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# RESET INPUT
# rst_n is asserted asynchronously and released through a reset_sync in each domain.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an input that no clock times.
set_false_path -hold -from [get_ports rst_n]
