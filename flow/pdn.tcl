source flow/setup.tcl

read_kit_libs
read_db [stage_db scan]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines wider than 5 um need 5 um to any neighbour that runs beside them for over 50 um,
# so the ring pair is spaced 6 um apart and the straps of the two nets sit half a pitch apart.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {20.0 20.0} -spacings {6.0 6.0} \
  -core_offsets {10.0 10.0}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 90.0 -spacing 39.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 90.0 -spacing 39.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross them and join the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# PAD STRAPS
# Every core supply pad gets its own strap to its ring, stacked on TopMetal1 and TopMetal2, so that each
# rail is fed by its four pads directly instead of along the pad ring's rails. The straps are drawn
# after pdngen because they end on the ring, and each layer of a strap leaves 6 um to every other net,
# which splits it into fingers where stripes of the other net cross the ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
set cut_layer [$tech findLayer TopVia2]
set supply_pads {sg13g2_IOPadVdd {VDD vdd} sg13g2_IOPadVss {VSS vss}}
set strap_gap [ord::microns_to_dbu 6.0]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc via_layers {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc is_area {box {least 0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 > $least && $y1 - $y0 > $least}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# A strap edge that stops short of a shape of its own net by less than the 1.64 um TopMetal1 space
# leaves a notch (TM1.b, run r09), so the edge is moved onto that shape.
proc close_notches {box shapes} {
  set least [ord::microns_to_dbu 1.64]
  lassign $box x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy0 < $y1 && $sy1 > $y0} {
      if {$sx0 > $x1 && $sx0 - $x1 < $least} {
        set x1 $sx0
      } elseif {$sx1 < $x0 && $x0 - $sx1 < $least} {
        set x0 $sx1
      }
    }
    if {$sx0 < $x1 && $sx1 > $x0} {
      if {$sy0 > $y1 && $sy0 - $y1 < $least} {
        set y1 $sy0
      } elseif {$sy1 < $y0 && $y0 - $sy1 < $least} {
        set y0 $sy1
      }
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Rectangles of a box that no obstacle covers, found in slabs between the obstacles' y edges.
proc subtract {box obstacles} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  set inside {}
  foreach obstacle $obstacles {
    set part [overlap $box $obstacle]
    if {[is_area $part]} {
      lappend inside $part
      lappend cuts [lindex $part 1] [lindex $part 3]
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set pieces {}
  set open [dict create]
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans [list [list $x0 $x1]]
    foreach part $inside {
      lassign $part px0 py0 px1 py1
      if {$py0 >= $high || $py1 <= $low} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$px0 > $sx0} {
          lappend kept [list $sx0 [expr {min($sx1, $px0)}]]
        }
        if {$px1 < $sx1} {
          lappend kept [list [expr {max($sx0, $px1)}] $sx1]
        }
      }
      set spans [lmap span $kept {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
    }
    # A piece that continues one of the slab below grows into it.
    foreach span $spans {
      if {[dict exists $open $span] && [lindex [dict get $open $span] 3] == $low} {
        dict set open $span [list [lindex $span 0] [lindex [dict get $open $span] 1] [lindex $span 1] $high]
      } else {
        if {[dict exists $open $span]} {
          lappend pieces [dict get $open $span]
        }
        dict set open $span [list [lindex $span 0] $low [lindex $span 1] $high]
      }
    }
  }
  return [concat $pieces [dict values $open]]
}

# An array of TopVia2 cuts filling a box, at the kit's 0.9 um cut, 1.06 um space and 0.5 um enclosure.
proc place_vias {swire box} {
  set cut [dbu 0.9]
  set pitch [expr {$cut + [dbu 1.06]}]
  set enclosure [dbu 0.5]
  lassign $box x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $pitch - $cut) / $pitch}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $pitch - $cut) / $pitch}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set name pad_strap_via_${columns}x${rows}
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    set half_x [expr {($columns * $pitch - $pitch + $cut) / 2}]
    set half_y [expr {($rows * $pitch - $pitch + $cut) / 2}]
    foreach layer $::layers {
      odb::dbBox_create $via $layer [expr {-$half_x - $enclosure}] [expr {-$half_y - $enclosure}] \
        [expr {$half_x + $enclosure}] [expr {$half_y + $enclosure}]
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set cx [expr {$i * $pitch - $half_x}]
        set cy [expr {$j * $pitch - $half_y}]
        odb::dbBox_create $via $::cut_layer $cx $cy [expr {$cx + $cut}] [expr {$cy + $cut}]
      }
    }
  }
  set grid 10
  set x [expr {($x0 + $x1) / 2 / $grid * $grid}]
  set y [expr {($y0 + $y1) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# CURRENT DENSITY
# Each strap is sized to carry the whole rail alone, 1.25 times the shift load (97 mW at 1.2 V), which is
# the larger of the two workloads. The kit's limit is read from the technology LEF in mA per um of width.
set rail_current_ma 101.0
set stream [open $tech_lef]
set layer_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> density]} {
    dict set current_density $layer_name $density
  }
}
close $stream

# Straps are 40 um wide, centred on the pad. That is six times the width that the current needs, and
# keeps TopMetal1 under its 70% density limit in the windows where the strap meets the pad ring.
set strap_width [dbu 40.0]
foreach layer $layers {
  set least_um [expr {$rail_current_ma / [dict get $current_density [$layer getName]]}]
  if {[dbu $least_um] > $strap_width} {
    error "pad straps carry $rail_current_ma mA and need $least_um um on [$layer getName]"
  }
}

# STRAPS BY PAD
set die [$block getDieArea]
set strap_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master_name]} {
    continue
  }
  lassign [dict get $supply_pads $master_name] net_name pin_name
  set net [$block findNet $net_name]
  set pad [$inst getBBox]
  set sides [dict create \
    west [expr {[$pad xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pad xMax]}] \
    south [expr {[$pad yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pad yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  set upright [expr {$side in {south north}}]

  # Core-side pin shapes of the pad on each layer, the deepest into the die. The pins at the outer
  # edge, where the bond pad lands, are left alone.
  set pad_depth [expr {$upright ? [$pad getDY] : [$pad getDX]}]
  set pad_pins {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {$layer ni $layers} {
      continue
    }
    switch $side {
      west  {set depth [expr {[$rect xMax] - [$pad xMin]}]}
      east  {set depth [expr {[$pad xMax] - [$rect xMin]}]}
      south {set depth [expr {[$rect yMax] - [$pad yMin]}]}
      north {set depth [expr {[$pad yMax] - [$rect yMin]}]}
    }
    if {2 * $depth < $pad_depth} {
      continue
    }
    if {![dict exists $pad_pins $layer] || $depth > [lindex [dict get $pad_pins $layer] 0]} {
      dict set pad_pins $layer [list $depth [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  if {![dict exists $pad_pins [lindex $layers 0]]} {
    error "[$inst getName] has no core-side $pin_name pin on TopMetal1"
  }

  # Ring leg of the net on this side, the one parallel to the pad edge.
  set leg {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {$upright != ([$wire getDX] > [$wire getDY])} {
        continue
      }
      set distance [dict get {west 0 east 2 south 1 north 3} $side]
      set distance [expr {abs([lindex $box $distance] - [lindex [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $distance])}]
      if {$leg eq "" || $distance < [lindex $leg 0]} {
        set leg [list $distance $box]
      }
    }
  }
  if {$leg eq ""} {
    error "no $net_name ring beside [$inst getName]"
  }
  set leg [lindex $leg 1]

  # Path from the pad pin to the far edge of the ring leg, across the middle of the pad.
  set middle [expr {$upright ? ([$pad xMin] + [$pad xMax]) / 2 : ([$pad yMin] + [$pad yMax]) / 2}]
  set across [list [expr {$middle - $strap_width / 2}] [expr {$middle + $strap_width / 2}]]
  set swire [odb::dbSWire_create $net ROUTED]
  set strap_pieces {}
  set own_shapes {}
  foreach layer $layers {
    set pin_layer [expr {[dict exists $pad_pins $layer] ? $layer : [lindex $layers 0]}]
    set pin [lindex [dict get $pad_pins $pin_layer] 1]
    switch $side {
      west  {set path [list [lindex $pin 0] [lindex $across 0] [lindex $leg 2] [lindex $across 1]]}
      east  {set path [list [lindex $leg 0] [lindex $across 0] [lindex $pin 2] [lindex $across 1]]}
      south {set path [list [lindex $across 0] [lindex $pin 1] [lindex $across 1] [lindex $leg 3]]}
      north {set path [list [lindex $across 0] [lindex $leg 1] [lindex $across 1] [lindex $pin 3]]}
    }
    set reach [grow $path $strap_gap]

    set obstacles {}
    foreach other [$block getNets] {
      foreach other_swire [$other getSWires] {
        foreach wire [$other_swire getWires] {
          set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          if {![is_area [overlap $box $reach]]} {
            continue
          }
          if {$other ne $net && ([$wire isVia] ? $layer in [via_layers $wire] : [$wire getTechLayer] eq $layer)} {
            lappend obstacles [grow $box $strap_gap]
          } elseif {$other eq $net && ![$wire isVia] && [$wire getTechLayer] in $layers} {
            dict lappend own_shapes [$wire getTechLayer] $box
          }
        }
      }
    }
    foreach neighbour [$block getInsts] {
      if {![[$neighbour getMaster] isPad]} {
        continue
      }
      set bbox [$neighbour getBBox]
      if {![is_area [overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $reach]]} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          if {$shape_layer ne $layer || ![is_area [overlap $box $reach]]} {
            continue
          }
          if {[$iterm getNet] ne $net} {
            lappend obstacles [grow $box $strap_gap]
          } elseif {$neighbour eq $inst} {
            dict lappend own_shapes $layer $box
          }
        }
      }
    }

    set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
    foreach piece [subtract $path $obstacles] {
      set piece [close_notches $piece [expr {[dict exists $own_shapes $layer] ? [dict get $own_shapes $layer] : {}}]]
      if {[is_area $piece [dbu 2.0]] && [overlap $piece $pad_box] ne $piece} {
        odb::dbSBox_create $swire $layer {*}$piece STRIPE
        dict lappend strap_pieces $layer $piece
        dict lappend own_shapes $layer $piece
      }
    }
  }

  # Vias wherever the strap overlaps the other layer of its own net, clear of the vias already there.
  # None go inside the pad cell, whose own cuts join its pins there.
  lassign $layers lower upper
  set via_keepout [list [grow $pad_box [dbu 1.06]]]
  foreach other_swire [$net getSWires] {
    foreach wire [$other_swire getWires] {
      if {[$wire isVia] && $other_swire ne $swire && $upper in [via_layers $wire]} {
        lappend via_keepout [grow [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] [dbu 1.06]]
      }
    }
  }
  foreach layer $layers other_layer [list $upper $lower] {
    foreach piece [expr {[dict exists $strap_pieces $layer] ? [dict get $strap_pieces $layer] : {}}] {
      foreach shape [expr {[dict exists $own_shapes $other_layer] ? [dict get $own_shapes $other_layer] : {}}] {
        set common [overlap $piece $shape]
        if {![is_area $common [dbu 1.9]]} {
          continue
        }
        foreach area [subtract $common $via_keepout] {
          if {[is_area $area [dbu 1.9]]} {
            place_vias $swire $area
            lappend via_keepout [grow $area [dbu 1.06]]
          }
        }
      }
    }
  }
  incr strap_count
  puts "pad strap [$inst getName] $net_name on the $side side"
}
if {$strap_count != 8} {
  error "$strap_count core supply pads found, eight expected"
}

save_stage pdn
