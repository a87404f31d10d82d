# MODE SELECTION
# Both test modes clock every flop of every domain from the core_clk pad through the group roots.
set_case_analysis 1 [get_ports test_mode]

# TEST CLOCK
create_clock -name core_clk -period 20.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# PROPAGATED CLOCKS
# Once the tree is built, every latency comes from it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
