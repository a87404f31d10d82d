# MODE SELECTION
# Both test modes clock every flop of every domain from the core_clk pad through the group roots.
set_case_analysis 1 [get_ports test_mode]

# TEST CLOCK
# Groups 2 and 3 shift on the falling pad edge, so the high phase sets the step into group 2 and the
# span. The test program drives 9.35 ns high, the centre of the window that the stagger allows, within
# 0.5 ns. The layout checks and reports set test_clock_high_ns to time the window's ends.
if {![info exists ::test_clock_high_ns]} {
  set ::test_clock_high_ns 9.35
}
create_clock -name core_clk -period 20.0 -waveform [list 0.0 $::test_clock_high_ns] [get_ports core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# PROPAGATED CLOCKS
# Once the tree is built, every latency comes from it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
