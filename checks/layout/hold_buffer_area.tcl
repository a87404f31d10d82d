source checks/layout/common.tcl

set block [read_design $::env(CHECK_ODB)]
set limit_pct 8.0

# HOLD BUFFERS
# repair_timing -hold names every cell it adds hold followed by a number.
set hold_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]
}

set total [cell_area $block]
set percent [expr {$total > 0 ? 100.0 * $hold_area / $total : inf}]
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-24s %6s" cell count]
foreach name [lsort [dict keys $masters]] {
  puts $report [format "%-24s %6d" $name [dict get $masters $name]]
}
puts $report [format "hold buffers %.0f um2 of %.0f um2 of standard cells (fill and decap left out), limit %.1f%%" \
  $hold_area $total $limit_pct]
puts $report [format "%s hold_buffer_area %.2f%%" [expr {$percent < $limit_pct ? "PASS" : "FAIL"}] $percent]
close $report
