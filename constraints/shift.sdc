source constraints/clocks_test.sdc

# SHIFT SELECTION
# scan_en high selects the delayed group clocks, the scan inputs of every flop, and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The latch that gates the falling-edge clock of stagger groups 2 and 3 opens on the first pad pulse
# of a shift and holds 1 while scan_en is high, which the scan shift simulation asserts at every
# falling edge. Left free, its own launch would reach the group 2 and 3 clock pins as an arrival.
set_case_analysis 1 [get_pins u_clk.u_fall_latch/Q]
# The test protocol changes rst_n only while core_clk is held low, and holds it inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/environment.sdc

# SCAN DATA PORTS
# While scan_en is high the tester drives and strobes only the scan data ports against the core_clk pad.
set scan_inputs [get_ports {sin0_data[0] sin0_data[1] sin0_data[2] sin0_data[3] sin1_data[0] sin1_data[1] sin1_data[2] sin1_data[3]}]
set scan_outputs [get_ports {sout0_data[0] sout0_data[1] sout0_data[2] sout0_data[3] sout1_data[0] sout1_data[1] sout1_data[2] sout1_data[3]}]
set_input_delay -clock core_clk -max 8.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set_output_delay -clock core_clk -max 8.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# OTHER SIGNAL PORTS
# The tester holds every other input still and strobes no other output while scan_en is high, so
# their paths are false in shift. They keep the capture budget as a delay, so that no port is left
# without one. The scan shift simulation drives these inputs to X and ignores these outputs, and the
# chains still unload exactly.
set held_inputs [get_ports {phy_ctl[*] phy_d[*] phy_linkon sin0_data[4] sin0_data[5] sin0_data[6] sin0_data[7] sin0_valid sin0_start sin1_data[4] sin1_data[5] sin1_data[6] sin1_data[7] sin1_valid sin1_start spi_cs_n spi_mosi}]
set unread_outputs [get_ports {phy_ctl[*] phy_d[*] phy_lreq phy_lps sin0_ready sin1_ready sout0_data[4] sout0_data[5] sout0_data[6] sout0_data[7] sout0_valid sout0_start sout1_data[4] sout1_data[5] sout1_data[6] sout1_data[7] sout1_valid sout1_start spi_miso spi_irq_n}]
set_input_delay -clock core_clk -max 8.0 $held_inputs
set_input_delay -clock core_clk -min 0.0 $held_inputs
set_output_delay -clock core_clk -max 8.0 $unread_outputs
set_output_delay -clock core_clk -min 0.0 $unread_outputs
# Held inputs launch nothing while scan_en is high.
set_false_path -from $held_inputs
# Unread outputs are not strobed while scan_en is high.
set_false_path -to $unread_outputs

# SCAN EXCEPTIONS
# With scan_en high a scan flop captures its scan input and never its functional D, and a clock gate is held
# open by its test enable, so the D and GATE checks are false in shift. Kept, they would fail hold on every
# functional path from one stagger group into a later one.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set functional_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
# Functional D pins of scan flops are not captured while scan_en is high.
set_false_path -to $functional_pins
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  # The GATE pin of a clock gate is overridden by its SCE pin while scan_en is high.
  set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]
}
