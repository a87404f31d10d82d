source constraints/clocks_test.sdc

# CAPTURE SELECTION
# scan_en low selects the undelayed core pad for every group, so capture is not staggered.
set_case_analysis 0 [get_ports scan_en]
# scan_en low clears the latch that gates the falling-edge clock of stagger groups 2 and 3.
set_case_analysis 0 [get_pins u_clk.u_fall_latch/Q]

source constraints/environment.sdc
source constraints/test_ports.sdc

# RESET
# The test protocol changes rst_n only while core_clk is held low, and holds it inactive through every capture.
set_case_analysis 1 [get_ports rst_n]
