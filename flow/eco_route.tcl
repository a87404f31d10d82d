source flow/setup.tcl

read_kit_libs
# The ECO route takes eco_setup into eco_route, and the last ECO's route eco_last_capture into
# eco_last_route (ECO_ROUTE_INPUT and ECO_ROUTE_OUTPUT).
set input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "eco_setup"}]
set output [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "eco_route"}]
read_db [stage_db $input]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set report_dir $build_dir/reports

# HELD NETS
# Global route holds the select and test clock nets of the root and stagger muxes against repair.
# The antenna repair cannot put a diode on a held net (ODB-0373), so the hold ends here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# ROUTE
# Only the nets that the repair sessions left without wires are routed, on their new guides. The
# route is bounded like the detailed route stage, and the sign-off deck judges what is left. Where
# the sessions changed no net, the database is saved as it is.
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "ECO route: $unwired nets without wires"
if {$unwired == 0} {
  report_design_area
  save_stage $output
  return
}
set route_args [list -output_drc $report_dir/${output}_drc.rpt -droute_end_iter 16 -verbose 1]
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route {*}$route_args

# ANTENNAS
# Four rounds at most, each only while a violation is left, because each round costs another pass
# of the router over the whole die. The rounds left fewer nets each time in r12 (65, 6, 1), and
# one net was still over the ratio after the two rounds that it allowed; one round left two nets
# into SRAM pins over the ratio in run r09.
for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/${output}_antennas.txt
if {![design_is_routed]} {
  error "the ECO route left unrouted nets"
}
report_design_area

save_stage $output
