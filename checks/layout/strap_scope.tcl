source checks/layout/common.tcl

# The strap ECO may change only the eight pad straps, so every other TopMetal1, TopMetal2, TopVia1
# and TopVia2 shape of a special net must be the start's. Both databases are read, the start one
# into a database of its own.
set top_layers {TopMetal1 TopMetal2 TopVia1 TopVia2}

proc is_strap {swire pad_boxes} {
  set touches 0
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set via [$wire getBlockVia]
      if {$via eq "NULL" || ![string match pad_strap_via_* [$via getName]]} {
        return 0
      }
      continue
    }
    if {[[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2} || [$wire getWireShapeType] ne "STRIPE"} {
      return 0
    }
    foreach box $pad_boxes {
      lassign $box x0 y0 x1 y1
      if {[$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire yMin] < $y1 && [$wire yMax] > $y0} {
        set touches 1
      }
    }
  }
  return $touches
}

# Shapes outside the straps, one text line each, and the count of straps
proc top_shapes {block} {
  set pad_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      set bbox [$inst getBBox]
      lappend pad_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  set shapes {}
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      if {[is_strap $swire $pad_boxes]} {
        incr straps
        continue
      }
      foreach wire [$swire getWires] {
        set where "[$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"TopMetal1" in $layers || "TopMetal2" in $layers} {
            lappend shapes "[$net getName] via [$via getName] $where"
          }
        } elseif {[[$wire getTechLayer] getName] in $::top_layers} {
          lappend shapes "[$net getName] [[$wire getTechLayer] getName] [$wire getWireShapeType] $where"
        }
      }
    }
  }
  return [list $straps [lsort $shapes]]
}

set final_block [read_design $::env(CHECK_ODB)]
lassign [top_shapes $final_block] final_straps final_shapes
if {![file exists $::env(CHECK_START)]} {
  error "$::env(CHECK_START) not found"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START)
lassign [top_shapes [[$start_db getChip] getBlock]] start_straps start_shapes

# COMPARISON
set removed {}
set added {}
set start_set [dict create]
foreach shape $start_shapes {
  dict set start_set $shape 1
}
set final_set [dict create]
foreach shape $final_shapes {
  dict set final_set $shape 1
  if {![dict exists $start_set $shape]} {
    lappend added $shape
  }
}
foreach shape $start_shapes {
  if {![dict exists $final_set $shape]} {
    lappend removed $shape
  }
}

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "straps: $start_straps at the start, $final_straps in the final database"
puts $report "shapes outside the straps on TopMetal1, TopMetal2 and their vias: [llength $start_shapes] at the start, [llength $final_shapes] in the final database"
foreach shape [lrange $removed 0 19] {
  puts $report "removed: $shape"
}
foreach shape [lrange $added 0 19] {
  puts $report "added: $shape"
}
set changed [expr {[llength $removed] + [llength $added]}]
set pass [expr {$changed == 0 && $start_straps == 8 && $final_straps == 8 && [llength $start_shapes] > 0}]
puts $report [format "%s strap_scope %d shapes changed outside the straps" [expr {$pass ? "PASS" : "FAIL"}] $changed]
close $report
