# Pad straps in fingers: each core supply pad joins its ring on TopMetal1 and TopMetal2 through a
# strap split along its length, so that no TopMetal shape outside the pads is wider than the kit's
# 30 um without a slit. pad_straps::draw is called after pdngen (or on a routed database, once the
# old straps are gone) with the settings below.
namespace eval pad_straps {
  variable settings [dict create \
    width 40.0 \
    gap 6.0 \
    bridge 2.0 \
    clearance 6.0 \
    via_enclosure 1.0 \
    rail_current_ma 103.0]
  variable supply_pads {sg13g2_IOPadVdd {VDD vdd} sg13g2_IOPadVss {VSS vss}}
  variable slit_via_space 1.0             ;# Slt.h3, Slt.h4
  variable max_solid_um 30.0              ;# Slt.c
}

# GEOMETRY
proc pad_straps::dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc pad_straps::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc pad_straps::is_area {box {least 0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 > $least && $y1 - $y0 > $least}]
}

proc pad_straps::grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc pad_straps::um_box {box} {
  return [lmap value $box {format %.2f [ord::dbu_to_microns $value]}]
}

proc pad_straps::wire_box {wire} {
  return [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
}

proc pad_straps::via_layers {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# Rectangles of a box that the obstacles leave, in slabs between the obstacles' y edges. A piece
# that continues one of the slab below grows into it.
proc pad_straps::subtract {box obstacles} {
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

# A piece edge that stops short of a shape of its own net by less than the 1.64 um TopMetal1 space
# would leave a notch (TM1.b), so the edge is moved onto that shape.
proc pad_straps::close_notches {box shapes} {
  set least [dbu 1.64]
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

# TOPVIA2 ARRAYS
# Cuts of 0.9 um at 1.06 um space, 0.5 um inside the array's own metal. The box given is the
# strap's overlap with the other layer, shrunk so that every cut keeps the via enclosure to the
# strap's edges and to the finger gap.
proc pad_straps::place_vias {block swire box} {
  set layers [list [[$block getTech] findLayer TopMetal1] [[$block getTech] findLayer TopMetal2]]
  set cut_layer [[$block getTech] findLayer TopVia2]
  set cut [dbu 0.9]
  set pitch [expr {$cut + [dbu 1.06]}]
  set enclosure [dbu 0.5]
  lassign $box x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $pitch - $cut) / $pitch}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $pitch - $cut) / $pitch}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name pad_strap_via_${columns}x${rows}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set half_x [expr {($columns * $pitch - $pitch + $cut) / 2}]
    set half_y [expr {($rows * $pitch - $pitch + $cut) / 2}]
    foreach layer $layers {
      odb::dbBox_create $via $layer [expr {-$half_x - $enclosure}] [expr {-$half_y - $enclosure}] \
        [expr {$half_x + $enclosure}] [expr {$half_y + $enclosure}]
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set cx [expr {$i * $pitch - $half_x}]
        set cy [expr {$j * $pitch - $half_y}]
        odb::dbBox_create $via $cut_layer $cx $cy [expr {$cx + $cut}] [expr {$cy + $cut}]
      }
    }
  }
  set grid 10
  set x [expr {($x0 + $x1) / 2 / $grid * $grid}]
  set y [expr {($y0 + $y1) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return [expr {$columns * $rows}]
}

# CURRENT DENSITY
# Each finger alone is sized for the whole rail, 1.25 times release 1.3's shift load (98.8 mW at
# 1.2 V), which is the larger of the two workloads, so no share between the fingers is assumed. The kit's limit is
# DCCURRENTDENSITY in the technology LEF, in mA per um of width.
proc pad_straps::check_width {tech_lef finger_um} {
  variable settings
  set stream [open $tech_lef]
  set layer_name ""
  set density {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer_name $name
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
      dict set density $layer_name $value
    }
  }
  close $stream
  foreach layer {TopMetal1 TopMetal2} {
    if {![dict exists $density $layer]} {
      error "no DCCURRENTDENSITY for $layer in $tech_lef"
    }
    set least [expr {[dict get $settings rail_current_ma] / [dict get $density $layer]}]
    if {$least > $finger_um} {
      error "pad strap fingers of $finger_um um need $least um on $layer"
    }
    puts [format "pad straps: fingers of %.2f um on %s, %.2f um carry %.0f mA" $finger_um $layer $least \
      [dict get $settings rail_current_ma]]
  }
}

# SLOT CLEARANCE
# Every TopVia1 and TopVia2 cut of the strap's net, its own arrays and the ring's, must keep the
# enclosure to the finger gap, as to a drawn slit (Slt.h3, Slt.h4).
proc pad_straps::check_slots {net slots} {
  variable slit_via_space
  set least [dbu $slit_via_space]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set near 0
      foreach slot $slots {
        if {[is_area [overlap [wire_box $wire] [grow $slot $least]]]} {
          set near 1
        }
      }
      if {!$near} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ni {TopVia1 TopVia2}} {
          continue
        }
        set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        foreach slot $slots {
          if {[is_area [overlap $cut [grow $slot $least]]]} {
            error "a [[$box getTechLayer] getName] cut of [$net getName] at [lrange $cut 0 1] is within $slit_via_space um of a finger gap"
          }
        }
      }
    }
  }
}

# STRAPS
# Returns, for each pad, the strap's pieces on each layer and its via cuts.
proc pad_straps::draw {block tech_lef} {
  variable settings
  variable supply_pads
  variable max_solid_um
  set tech [$block getTech]
  set layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
  set width [dbu [dict get $settings width]]
  set gap [dbu [dict get $settings gap]]
  set bridge [dbu [dict get $settings bridge]]
  set clearance [dbu [dict get $settings clearance]]
  set via_margin [expr {[dbu [dict get $settings via_enclosure]] - [dbu 0.5]}]
  set finger_um [expr {([dict get $settings width] - [dict get $settings gap]) / 2}]
  # The gap is a slit of 2.8 to 20 um (Slt.a, Slt.b), and at least the 5 um that TopMetal2 lines
  # wider than 5 um keep beside each other over 50 um (TM2.bR).
  if {$finger_um >= $max_solid_um || [dict get $settings gap] < 5.0 || [dict get $settings gap] > 20.0} {
    error "pad strap fingers of $finger_um um with a gap of [dict get $settings gap] um break the slit rules"
  }
  check_width $tech_lef $finger_um

  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set result {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $supply_pads $master_name]} {
      continue
    }
    lassign [dict get $supply_pads $master_name] net_name pin_name
    set net [$block findNet $net_name]
    set pad [$inst getBBox]
    set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
    set sides [dict create \
      west [expr {[$pad xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pad xMax]}] \
      south [expr {[$pad yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pad yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
    set upright [expr {$side in {south north}}]

    # Core-side pin of the pad on each layer, the deepest into the die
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

    # Ring leg beside the pad, parallel to its edge
    set leg {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
          continue
        }
        if {$upright != ([$wire getDX] > [$wire getDY])} {
          continue
        }
        set box [wire_box $wire]
        set index [dict get {west 0 east 2 south 1 north 3} $side]
        set distance [expr {abs([lindex $box $index] - [lindex $die_box $index])}]
        if {$leg eq "" || $distance < [lindex $leg 0]} {
          set leg [list $distance $box]
        }
      }
    }
    if {$leg eq ""} {
      error "no $net_name ring beside [$inst getName]"
    }
    set leg [lindex $leg 1]

    # Path from the pad pin to the far edge of the ring leg, and the gap between the fingers from
    # the pin's inner edge to the leg's near edge, both short by the bridge.
    set middle [expr {$upright ? ([$pad xMin] + [$pad xMax]) / 2 : ([$pad yMin] + [$pad yMax]) / 2}]
    set across [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]
    set gap_across [list [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}]]
    set swire [odb::dbSWire_create $net ROUTED]
    set strap_pieces {}
    set own_shapes {}
    set slots {}
    foreach layer $layers {
      set pin_layer [expr {[dict exists $pad_pins $layer] ? $layer : [lindex $layers 0]}]
      set pin [lindex [dict get $pad_pins $pin_layer] 1]
      switch $side {
        west {
          set path [list [lindex $pin 0] [lindex $across 0] [lindex $leg 2] [lindex $across 1]]
          set slot [list [expr {[lindex $pin 2] + $bridge}] [lindex $gap_across 0] [expr {[lindex $leg 0] - $bridge}] [lindex $gap_across 1]]
        }
        east {
          set path [list [lindex $leg 0] [lindex $across 0] [lindex $pin 2] [lindex $across 1]]
          set slot [list [expr {[lindex $leg 2] + $bridge}] [lindex $gap_across 0] [expr {[lindex $pin 0] - $bridge}] [lindex $gap_across 1]]
        }
        south {
          set path [list [lindex $across 0] [lindex $pin 1] [lindex $across 1] [lindex $leg 3]]
          set slot [list [lindex $gap_across 0] [expr {[lindex $pin 3] + $bridge}] [lindex $gap_across 1] [expr {[lindex $leg 1] - $bridge}]]
        }
        north {
          set path [list [lindex $across 0] [lindex $leg 1] [lindex $across 1] [lindex $pin 3]]
          set slot [list [lindex $gap_across 0] [expr {[lindex $leg 3] + $bridge}] [lindex $gap_across 1] [expr {[lindex $pin 1] - $bridge}]]
        }
      }
      lappend slots [overlap $slot $path]

      # Solid ends: the pin and the bridge at the pad, the bridge and the ring leg at the ring
      if {$upright} {
        set pin_depth [expr {[lindex $pin 3] - [lindex $pin 1]}]
        set leg_depth [expr {[lindex $leg 3] - [lindex $leg 1]}]
      } else {
        set pin_depth [expr {[lindex $pin 2] - [lindex $pin 0]}]
        set leg_depth [expr {[lindex $leg 2] - [lindex $leg 0]}]
      }
      foreach {end depth} [list pad [expr {$pin_depth + $bridge}] ring [expr {$leg_depth + $bridge}]] {
        if {$depth >= [dbu $max_solid_um]} {
          error "the solid $end end of the [$inst getName] strap on [$layer getName] is [ord::dbu_to_microns $depth] um deep"
        }
      }
      set reach [grow $path $clearance]

      # Other nets' shapes on this layer, grown by the clearance, are obstacles
      set obstacles {}
      foreach other [$block getNets] {
        foreach other_swire [$other getSWires] {
          foreach wire [$other_swire getWires] {
            set box [wire_box $wire]
            if {![is_area [overlap $box $reach]]} {
              continue
            }
            if {$other ne $net && ([$wire isVia] ? $layer in [via_layers $wire] : [$wire getTechLayer] eq $layer)} {
              lappend obstacles [grow $box $clearance]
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
              lappend obstacles [grow $box $clearance]
            } elseif {$neighbour eq $inst} {
              dict lappend own_shapes $layer $box
            }
          }
        }
      }

      # The whole strap is cut as before, and each piece then loses the finger gap, so that a
      # bridge inside the pad box stays with its finger.
      foreach piece [subtract $path $obstacles] {
        set piece [close_notches $piece [expr {[dict exists $own_shapes $layer] ? [dict get $own_shapes $layer] : {}}]]
        if {![is_area $piece [dbu 2.0]] || [overlap $piece $pad_box] eq $piece} {
          continue
        }
        foreach part [subtract $piece [list $slot]] {
          if {[is_area $part]} {
            lassign $part x0 y0 x1 y1
            if {min($x1 - $x0, $y1 - $y0) < [$layer getMinWidth]} {
              error "a [$layer getName] piece of the [$inst getName] strap at [um_box $part] is under the layer's width"
            }
            odb::dbSBox_create $swire $layer {*}$part STRIPE
            dict lappend strap_pieces $layer $part
            dict lappend own_shapes $layer $part
          }
        }
      }
    }

    # Vias wherever the strap overlaps the other layer of its own net, clear of the vias already
    # there and of the pad cell, whose own cuts join its pins.
    lassign $layers lower upper
    set via_keepout [list [grow $pad_box [dbu 1.06]]]
    foreach other_swire [$net getSWires] {
      foreach wire [$other_swire getWires] {
        if {[$wire isVia] && $other_swire ne $swire && $upper in [via_layers $wire]} {
          lappend via_keepout [grow [wire_box $wire] [dbu 1.06]]
        }
      }
    }
    set cuts 0
    foreach layer $layers other_layer [list $upper $lower] {
      foreach piece [expr {[dict exists $strap_pieces $layer] ? [dict get $strap_pieces $layer] : {}}] {
        foreach shape [expr {[dict exists $own_shapes $other_layer] ? [dict get $own_shapes $other_layer] : {}}] {
          set common [grow [overlap $piece $shape] [expr {-$via_margin}]]
          if {![is_area $common [dbu 1.9]]} {
            continue
          }
          foreach area [subtract $common $via_keepout] {
            if {[is_area $area [dbu 1.9]]} {
              incr cuts [place_vias $block $swire $area]
              lappend via_keepout [grow $area [expr {[dbu 1.06] + $via_margin}]]
            }
          }
        }
      }
    }
    check_slots $net $slots
    dict set result [$inst getName] [dict create net $net_name side $side pieces $strap_pieces cuts $cuts slots $slots]
    puts "pad strap [$inst getName] $net_name on the $side side, $cuts TopVia2 cuts"
  }
  if {[dict size $result] != 8} {
    error "[dict size $result] core supply pads found, eight expected"
  }
  return $result
}
