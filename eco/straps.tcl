source flow/setup.tcl
source flow/pad_straps.tcl

# A bad input for the stage may override the strap settings.
if {[info exists ::env(STRAPS_CASE)] && $::env(STRAPS_CASE) ne ""} {
  source $::env(STRAPS_CASE)
}

read_db $::env(STRAPS_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/pad_straps.txt w]

proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc box_text {layer box} {
  lassign $box x0 y0 x1 y1
  return "$layer [um $x0] [um $y0] [um $x1] [um $y1] ([um [expr {$x1 - $x0}]] by [um [expr {$y1 - $y0}]])"
}

# OLD STRAPS
# A strap is a special wire of its own, with TopMetal1 and TopMetal2 stripes and TopVia2 arrays
# only, that reaches into a core supply pad. The ring and the grid are in other special wires.
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    set bbox [$inst getBBox]
    lappend pad_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
set old_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set strap 1
    set touches 0
    set shapes {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL" || ![string match pad_strap_via_* [$via getName]]} {
          set strap 0
        }
        lappend shapes "via [$via getName] at [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]"
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2} || [$wire getWireShapeType] ne "STRIPE"} {
        set strap 0
        break
      }
      set box [pad_straps::wire_box $wire]
      foreach pad_box $pad_boxes {
        if {[pad_straps::is_area [pad_straps::overlap $box $pad_box]]} {
          set touches 1
        }
      }
      lappend shapes [box_text $layer $box]
    }
    if {$strap && $touches} {
      lappend old_straps $swire
      puts $report "old strap of $net_name"
      foreach shape $shapes {
        puts $report "  $shape"
      }
    }
  }
}
if {[llength $old_straps] != 8} {
  error "[llength $old_straps] pad straps found, eight expected"
}
foreach swire $old_straps {
  odb::dbSWire_destroy $swire
}

# NEW STRAPS
set straps [pad_straps::draw $block $tech_lef]
dict for {pad strap} $straps {
  puts $report "new strap of [dict get $strap net] at $pad, [dict get $strap side] side, [dict get $strap cuts] TopVia2 cuts"
  dict for {layer pieces} [dict get $strap pieces] {
    foreach piece $pieces {
      puts $report "  [box_text [$layer getName] $piece]"
    }
  }
}
close $report

# DATABASE
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
