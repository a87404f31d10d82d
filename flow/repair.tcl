source flow/setup.tcl

set mode $::env(REPAIR_MODE)
read_kit_libs
read_db [stage_db $::env(REPAIR_INPUT)]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_kit_rc

# CLOCK ROOTS
# Repair would clone a root mux to shorten a data path, and a flop on the clone leaves its group.
set_dont_touch [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell u_clk.u_fall_*}]
set_dont_use $dont_use_place
estimate_parasitics -placement

proc hold_buffer_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# REPAIR
# Functional mode gets setup and hold at both corners, and the test modes only hold buffers. Their
# setup misses are at output ports, which no buffer can mend, so hold repair goes on past them.
# Slew and capacitance keep a fifth in reserve and setup 0.2 ns, because routed wires are longer than
# the placement estimate and repair after global route is slow.
set hold_before [hold_buffer_area]
if {$mode eq "func"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 0.03
} else {
  repair_timing -hold -hold_margin 0.03 -allow_setup_violations
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_dir $build_dir/reports
set hold_area [hold_buffer_area]
set total_area [cell_area]
puts [format "hold buffers: %.0f um2 added in %s, %.0f um2 in all, %.2f%% of %.0f um2 of cells" \
  [expr {$hold_area - $hold_before}] $mode $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area]
foreach corner {slow fast} {
  set setup [format %.3f [sta::worst_slack -corner $corner -max]]
  set hold [format %.3f [sta::worst_slack -corner $corner -min]]
  puts "$mode $corner: worst setup slack $setup ns, worst hold slack $hold ns"
}
report_tns
report_design_area

# STAGGER STEPS
# Arrival of the shift clock at each group root, latest at slow and earliest at fast.
if {$mode eq "shift"} {
  set report [open $report_dir/stagger_steps.txt w]
  puts $report [format "%-6s %-6s %10s %10s" domain group "slow max" "fast min"]
  foreach domain {core sys spi} {
    for {set group 0} {$group < 4} {incr group} {
      set pin [sta::find_pin u_clk.u_root_${domain}_$group.u_cell/X]
      puts $report [format "%-6s %-6d %10.3f %10.3f" $domain $group \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  close $report
}
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/repair_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/repair_${mode}_hold.txt

save_stage repair_$mode
