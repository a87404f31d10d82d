source checks/layout/common.tcl

set block [read_design $::env(CHECK_ODB)]
set tech [[ord::get_db] getTech]
set top_name [lindex $signal_layers end]
set top_level [[$tech findLayer $top_name] getRoutingLevel]

proc is_high {layer} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level}]
}

proc via_is_high {via} {
  return [is_high [$via getTopLayer]]
}

# PAD OUTLINES
# Only a net with a port may go above Metal5, and only inside the bond pad and the pad cell on
# that net. The two abut, so the pad pin joins the bond pad without a wire. The nets between a
# pad cell and the core have no such allowance.
proc pad_outlines {net} {
  set outlines {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $outlines
}

proc inside {outlines x0 y0 x1 y1} {
  foreach outline $outlines {
    lassign $outline left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# Routed wires are judged on their centre lines, via origins and patch anchors, because the Tcl
# decoder cannot return a patch outline. That is enough to tell whether a net leaves its pads.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[via_is_high $via]} {
        lappend shapes [list [$via getName] $x $y $x $y]
      }
      continue
    } elseif {$op != $::odb::dbWireDecoder_RECT} {
      continue
    }
    set layer [$decoder getLayer]
    if {[is_high $layer]} {
      lappend shapes [list [$layer getName] $x $y $x $y]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![via_is_high $via]} {
          continue
        }
        set name [$via getName]
      } elseif {[is_high [$box getTechLayer]]} {
        set name [[$box getTechLayer] getName]
      } else {
        continue
      }
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc pin_shapes {net} {
  set shapes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[is_high [$box getTechLayer]]} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# SIGNAL AND CLOCK NETS
set report [open $::env(CHECK_REPORT) w]
set routed 0
set port_nets 0
set aside_nets 0
set failing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [concat [pin_shapes $net] [special_shapes $net]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    lappend shapes {*}[wire_shapes $wire]
  }
  set outlines {}
  if {[llength [$net getBTerms]]} {
    incr port_nets
    set outlines [pad_outlines $net]
  }
  if {![llength $shapes]} {
    continue
  }

  set outside {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {![inside $outlines $x0 $y0 $x1 $y1]} {
      lappend outside $shape
    }
  }
  if {![llength $outside]} {
    incr aside_nets
    continue
  }
  lappend failing [$net getName]
  lassign [lindex $outside 0] layer x0 y0 x1 y1
  puts $report [format "%s %d shapes above %s outside its pads, first %s at %.3f %.3f um" \
    [$net getName] [llength $outside] $top_name $layer [um $x0] [um $y0]]
}

# VERDICT
# A database without routed signal nets has nothing to judge, so it fails.
puts $report "$routed routed signal nets, $port_nets port nets, $aside_nets of them above $top_name only inside their pads"
if {$routed == 0} {
  puts $report "FAIL routing_layer 0 routed signal nets"
} else {
  set verdict [expr {[llength $failing] ? "FAIL" : "PASS"}]
  puts $report "$verdict routing_layer [llength $failing] signal nets above $top_name outside their pads"
}
close $report
