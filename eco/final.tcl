source flow/setup.tcl
source flow/extract.tcl

read_kit_libs
read_kit_lefs
read_def $build_dir/eco_route/$top.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_kit_rc
set report_dir $build_dir/reports

# ROUTED DESIGN
if {![design_is_routed]} {
  error "the ECO route left unrouted nets"
}
if {[check_antennas -report_file $report_dir/eco_antennas.txt]} {
  error "the ECO's wires break the antenna rules, see $report_dir/eco_antennas.txt"
}

# DATABASE
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def

# EXTRACTED TIMING
write_corner_spefs $report_dir {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/${top}_$corner.spef
}
foreach corner {slow fast} {
  set setup [format %.3f [sta::worst_slack -corner $corner -max]]
  set hold [format %.3f [sta::worst_slack -corner $corner -min]]
  puts "func extracted $corner: worst setup slack $setup ns, worst hold slack $hold ns"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
