source constraints/clocks_test.sdc

# CAPTURE SELECTION
# scan_en low selects the undelayed core pad for every group, so capture is not staggered.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/test_ports.sdc

# RESET
set_input_delay -clock core_clk -max 8.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]
