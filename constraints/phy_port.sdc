# PHY-LINK DATA AND CONTROL
# Budgets count from SYSCLK at the phy_sysclk pin, because the PHY times its I/O on that edge.
set phy_inputs [get_ports {phy_ctl[*] phy_d[*]}]
set phy_outputs [get_ports {phy_ctl[*] phy_d[*] phy_lreq}]
set_input_delay -clock sys_clk -max 10.0 $phy_inputs
set_input_delay -clock sys_clk -min 2.0 $phy_inputs
set_output_delay -clock sys_clk -max 8.345 $phy_outputs
set_output_delay -clock sys_clk -min 0.0 $phy_outputs

# LINK POWER STATUS
# LinkOn arrives while SYSCLK may be stopped and is synchronized into the core, so it is bounded, not clocked.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports phy_linkon]
# Hold has no meaning for an input that no clock times.
set_false_path -hold -from [get_ports phy_linkon]
# LPS is a static level from a core register, which the PHY reads without SYSCLK.
set_max_delay 8.680 -ignore_clock_latency -to [get_ports phy_lps]
# Hold has no meaning for an output that no clock times.
set_false_path -hold -to [get_ports phy_lps]
