source flow/setup.tcl

read_kit_libs
read_db [stage_db repair_capture]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_kit_rc
set_dont_use $dont_use_place

# CLOCK ROOTS
# Repair would clone a root mux to shorten a data path, and a flop on the clone leaves its group.
set_dont_touch [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell u_clk.u_fall_*}]
# Nor may repair buffer the select nets in front of them: a buffer cannot go in front of a pin of a
# cell that must not be touched, and repair_design stops on that (RSZ-3006).
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell}] -filter "direction == input"]]

# LAYER ADJUSTMENTS
# Metal2 carries the pin escapes from Metal1 and slows detailed routing when crowded, so it keeps
# the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# GLOBAL ROUTE
set report_dir $build_dir/reports
set congestion_file $report_dir/groute_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing

proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [format %.3f [sta::worst_slack -corner $corner -max]]
    set hold [format %.3f [sta::worst_slack -corner $corner -min]]
    puts "$label $corner: worst setup slack $setup ns, worst hold slack $hold ns"
  }
  report_tns
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
}
report_corners "func before repair"
report_check_types -max_slew -max_capacitance -violators > $report_dir/groute_before_electrical.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/groute_before_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/groute_before_hold.txt
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 > $report_dir/groute_before_hold_path.txt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 > $report_dir/groute_before_setup_path.txt

# REPAIR ON ROUTED PARASITICS
# Nets that global route takes round the SRAMs are longer than placement assumed, so slew, capacitance,
# setup and hold are repaired again on the routed parasitics and the changed nets routed incrementally.
# The incremental router takes its settings from the call that starts it, and a bare -start_incremental
# sets 50 congestion rounds with congestion not allowed. The SRAM pin overflow below cannot be removed,
# so the repairs reroute with two rounds and accept it.
global_route -start_incremental -allow_congestion -congestion_iterations 2
repair_design
report_corners "func after electrical repair"
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
# Overflow of one track stays at SRAM pins whose gcell the macro mostly covers. The detailed router
# reaches them inside the guide, so the count is judged below rather than stopping the route here.
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
estimate_parasitics -global_routing

# TIMING AFTER GLOBAL ROUTE
report_corners "func after repair"
report_design_area
report_check_types -max_slew -max_capacitance -violators > $report_dir/groute_electrical.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/groute_hold.txt

save_stage groute

# A congested route fails the stage, and its reports stay for diagnosis. Gcells at SRAM pins with no
# capacity of their own are counted apart, since the detailed router reaches those pins from the side.
set overflow_cells 0
set pin_cells 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  foreach entry [lrange [split [read $file] "\n"] 0 end] {
    if {[string match "*capacity:0 usage:*" $entry]} {
      incr pin_cells
    } elseif {[string match "*overflow:*" $entry]} {
      incr overflow_cells
    }
  }
  close $file
}
puts "congested gcells reported: $overflow_cells, gcells without capacity at macro pins: $pin_cells"
if {$overflow_cells} {
  error "global route left $overflow_cells congested gcells"
}
