# MODE SELECTION
# In functional mode the clock muxes pass the pad of each domain, and the stagger chains are idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_en low clears the latch that gates the falling-edge clock of stagger groups 2 and 3. The timer
# would otherwise carry the latch's own launch through the gate as an arrival at their clock pins.
set_case_analysis 0 [get_pins u_clk.u_fall_latch/Q]

# CORE CLOCK
create_clock -name core_clk -period 8.680 [get_ports core_clk]
set_clock_uncertainty -setup 0.2604 [get_clocks core_clk]

# SYSCLK
create_clock -name sys_clk -period 20.345 [get_ports phy_sysclk]
set_clock_uncertainty -setup 0.6104 [get_clocks sys_clk]

# SPI CLOCK
create_clock -name spi_clk -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_clk]

# HOLD
set_clock_uncertainty -hold 0.050 [all_clocks]

# PROPAGATED CLOCKS
# Once the tree is built, every latency comes from it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
