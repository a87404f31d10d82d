source checks/layout/common.tcl

set stage $::env(CHECK_STAGE)
set block [read_design $::env(CHECK_ODB)]
set target_pct 53.0
set margin_pct 1.0

# AREAS
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cells [cell_area $block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * ($cells + $macro_area) / $core_area}]

# The core was sized for the target at placement, so only the placed figure is judged. Clock tree,
# repair and antenna cells come later and are reported.
set report [open $::env(CHECK_REPORT) a]
puts $report [format "%-6s cells %8.0f um2, SRAMs %8.0f um2, core %9.0f um2, utilization %.2f%%" \
  $stage $cells $macro_area $core_area $percent]
if {$stage eq "place"} {
  set limit [expr {$target_pct + $margin_pct}]
  puts $report [format "placed utilization limit %.1f%% (sized for %.1f%%)" $limit $target_pct]
  puts $report [format "%s utilization %.2f%%" [expr {$percent <= $limit ? "PASS" : "FAIL"}] $percent]
}
close $report
