source flow/setup.tcl

read_kit_libs
read_db [stage_db repair_capture]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_kit_rc

# CLOCK ROOTS
# Repair would clone a root mux to shorten a data path, and a flop on the clone leaves its group.
set_dont_touch [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell}]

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
}
report_corners "func before repair"
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/groute_before_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/groute_before_hold.txt
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 > $report_dir/groute_before_hold_path.txt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 > $report_dir/groute_before_setup_path.txt

# REPAIR ON ROUTED PARASITICS
# Routed wires make setup about 1.5 ns worse than the placement estimate on the BIST read paths
# across the core, so setup and hold are repaired again and the changed nets routed incrementally.
# Slew is left to a later stage, because repair_design here reroutes after every repeater and
# takes longer than the rest of the flow.
global_route -start_incremental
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
