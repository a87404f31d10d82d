source checks/layout/common.tcl

set block [read_design $::env(CHECK_ODB)]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

# SHAPES
# Each shape is {xmin ymin xmax ymax owner}. Supply straps and rings are special wires, signal
# wiring stays below TopMetal2, and pad cells, bond pads and ports bring their own pin shapes. The
# pad cells' obstructions cover the whole cell and are left out.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "net [$net getName]"]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer rect
      if {$shape_layer eq $layer} {
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "cell [$inst getName]"]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$bterm getName]"]
      }
    }
  }
}

# PAIRS
# Shapes are swept in x. Two shapes that overlap or touch are one polygon, and two that are apart in
# both x and y have no parallel run, so only pairs apart in one direction are measured.
set wide [ord::microns_to_dbu 5.0]
set run_min [ord::microns_to_dbu 50.0]
set space_min [ord::microns_to_dbu 5.0]
set shapes [lsort -integer -index 0 $shapes]
set count [llength $shapes]
set violations {}
set closest inf
set closest_pair -
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 aowner
  set awide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1 bowner
    if {$bx0 >= $ax1 + $space_min} {
      break
    }
    if {!$awide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    if {[string match cell* $aowner] && $aowner eq $bowner} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($gap_x <= 0) == ($gap_y <= 0)} {
      continue
    }
    if {$gap_x > 0} {
      set space $gap_x
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } else {
      set space $gap_y
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    }
    if {$run <= $run_min} {
      continue
    }
    set pair [format "%.2f um apart over %.1f um: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f)" \
      [um $space] [um $run] $aowner [um $ax0] [um $ay0] [um $ax1] [um $ay1] $bowner [um $bx0] [um $by0] [um $bx1] [um $by1]]
    if {$space < $closest} {
      set closest $space
      set closest_pair $pair
    }
    if {$space < $space_min} {
      lappend violations $pair
    }
  }
}

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "$count TopMetal2 shapes"
puts $report "closest pair with a line wider than 5 um and a parallel run over 50 um, $closest_pair"
foreach violation [lrange $violations 0 49] {
  puts $report $violation
}
if {[llength $violations] > 50} {
  puts $report "... [expr {[llength $violations] - 50}] more pairs"
}
puts $report [format "%s tm2_spacing %d pairs under %.2f um" [expr {[llength $violations] ? "FAIL" : "PASS"}] \
  [llength $violations] [um $space_min]]
close $report
