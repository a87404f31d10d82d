source flow/setup.tcl

read_kit_libs
read_db [stage_db pdn]
read_sdc constraints/func.sdc
set_kit_rc
set_dont_use $dont_use_place

# GLOBAL PLACEMENT
# Target density follows the share of row area that the cells fill, with room for repair buffers.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set density [expr {max(0.60, min(0.90, $cell_area / $row_area + 0.10))}]
puts [format "row area %.0f um2, cell area %.0f um2, target density %.2f" $row_area $cell_area $density]
global_placement -density $density -timing_driven -routability_driven

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole chip, and every flop without a reset
# takes its RESET_B from it (over 6,000 pins). The resizer does not buffer tie nets, so the loads
# are split into runs of eight along the rows, each with a tie cell of its own at their centre.
proc split_tie_net {master_name port} {
  set master [[ord::get_db] findMaster $master_name]
  set band [ord::microns_to_dbu 20.0]
  set ties 0
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {$y / $band}] $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set run [lrange $loads $first [expr {$first + 7}]]
      set tie_net [odb::dbNet_create $::block tie_${master_name}_net_$ties]
      set tie [odb::dbInst_create $::block $master tie_${master_name}_$ties]
      [$tie findITerm $port] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach load $run {
        [lindex $load 3] connect $tie_net
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      $tie setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      $tie setPlacementStatus PLACED
      incr ties
    }
  }
  puts "$master_name: $ties tie cells"
}
split_tie_net sg13g2_tiehi L_HI
split_tie_net sg13g2_tielo L_LO

# ELECTRICAL REPAIR
# The resizer leaves nets under case analysis alone, so test_mode and scan_en are freed for this one
# repair to get their buffer trees, and held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

save_stage place
