source checks/layout/common.tcl

set corner $::env(CHECK_CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_design $::env(CHECK_ODB)

# BOARD AND CLOCK
# The test clock, drive and loads come from the test constraints. Their case analysis and the
# on-chip derate are left out, because the testbench sets the mode pins itself and the delays must
# be the corner's own.
set ::clock_tree_built 1
source constraints/clocks_test.sdc
unset_case_analysis [get_ports test_mode]
source constraints/environment.sdc
unset_timing_derate

read_spef $::env(CHECK_SPEF)

write_sdf -divider / -digits 4 -no_timestamp $::env(CHECK_OUT)
