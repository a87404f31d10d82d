source flow/setup.tcl
source flow/extract.tcl

read_kit_libs
read_db [stage_db eco_last_route]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_kit_rc
global_connect

# DATABASE
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def

# EXTRACTED TIMING
write_corner_spefs $build_dir/reports {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/${top}_$corner.spef
}
set report_dir $build_dir/reports
foreach corner {slow fast} {
  set setup [format %.3f [sta::worst_slack -corner $corner -max]]
  set hold [format %.3f [sta::worst_slack -corner $corner -min]]
  puts "func extracted $corner: worst setup slack $setup ns, worst hold slack $hold ns"
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/final_hold.txt
