source flow/setup.tcl

read_kit_libs
read_db [stage_db groute]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
if {![grt::have_routes]} {
  error "the global route database holds no routes"
}

# CLOCK ROOT INPUT NETS
# The nets into the clock root and stagger cells are dont_touch from global route on (flow/groute.tcl), and
# a diode cannot join a dont_touch net (ODB-0373). The flag is off while antennas are repaired, so that such
# a net gets its diode like any other, and on again after, so that the ECO stage's repair leaves them alone.
proc root_input_nets {} {
  return [get_nets -of_objects [get_pins -of_objects [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell}] \
    -filter "direction == input"]]
}
proc repair_antennas_with_roots {args} {
  set nets [root_input_nets]
  unset_dont_touch $nets
  repair_antennas {*}$args
  set_dont_touch $nets
}

# ANTENNAS BEFORE ROUTING
# Diodes go in on the global routes, where moving a wire is still cheap.
set report_dir $build_dir/reports
repair_antennas_with_roots -iterations 3 -ratio_margin 20

# FILLER CELLS
# Plain fill only, because the kit's decap cells break Metal1 spacing beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
# The route stops after ten passes. A few shorts at pins beside the queue SRAMs outlived the
# stubborn-tile passes, each of which takes a quarter of an hour over the whole die. The ECO route
# takes up what is left, and the sign-off deck judges the result.
set route_args [list -output_drc $report_dir/droute_drc.rpt -output_maze $build_dir/logs/droute_maze.log \
  -drc_report_iter_step 10 -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS AFTER ROUTING
# Each round removes the cells' fill under the new diodes, so fill is placed again before routing.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas_with_roots -ratio_margin 20
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/droute_antennas.txt
if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}
report_design_area

save_stage droute
