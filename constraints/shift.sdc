source constraints/clocks_test.sdc

# SHIFT SELECTION
# scan_en high selects the delayed group clocks, the scan inputs of every flop, and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n inactive for the whole shift, and reset is tested in capture.
set_case_analysis 1 [get_ports rst_n]

source constraints/environment.sdc
source constraints/test_ports.sdc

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

# FUNCTIONAL OUTPUTS
# While scan_en is high the tester strobes only the eight scan outputs, so the other outputs are false in shift.
# They carry functional data from flops of every group, up to three steps late, and keep their 8 ns budget in
# capture. The scan shift simulations compare only the scan outputs and assert that no other output is read.
set_false_path -to [get_ports {phy_ctl[*] phy_d[*] phy_lreq phy_lps sin0_ready sin1_ready spi_miso spi_irq_n}]
set_false_path -to [get_ports {sout0_data[7] sout0_data[6] sout0_data[5] sout0_data[4] sout0_valid sout0_start}]
set_false_path -to [get_ports {sout1_data[7] sout1_data[6] sout1_data[5] sout1_data[4] sout1_valid sout1_start}]
