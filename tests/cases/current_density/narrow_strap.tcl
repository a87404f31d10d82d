read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# WEST VDD PAD STRAP
# Each TopMetal2 stripe of VDD over 50 um long that reaches into the west VDD pad cell, the whole
# strap or each of its fingers, is replaced by one of 0.1 um on its centre line.
set pad [[$block findInst u_pads.u_pad_vdd_west.u_cell] getBBox]
set layer [$tech findLayer TopMetal2]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
      continue
    }
    if {[$box xMin] <= [$pad xMax] && [$box xMax] >= [$pad xMin]
        && [$box yMin] <= [$pad yMax] && [$box yMax] >= [$pad yMin] && [$box getDX] > 50000} {
      lappend straps [list $swire $box]
    }
  }
}
if {[llength $straps] < 1 || [llength $straps] > 2} {
  error "[llength $straps] long TopMetal2 stripes reach the west VDD pad"
}
foreach strap $straps {
  lassign $strap swire box
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set x_min [$box xMin]
  set x_max [$box xMax]
  puts [format "strap from %.3f to %.3f um at y %.3f um, %.3f um wide" \
    [expr {$x_min / 1e3}] [expr {$x_max / 1e3}] [expr {$middle / 1e3}] [expr {[$box getDY] / 1e3}]]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x_min [expr {$middle - 50}] $x_max [expr {$middle + 50}] STRIPE
}

write_db $::env(CASE_ODB)
