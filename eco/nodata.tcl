source flow/setup.tcl

read_kit_libs
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set dbu [$block getDbUnitsPerMicron]
set builder u_itx.u_builder

# NETLIST QUERIES
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# START NETLIST
# The patch expects release 1.2's netlist: each FDF bit of CIP1 is loaded straight from its
# packet_fdf register.
for {set bit 0} {$bit < 8} {incr bit} {
  set source [pin_net "$builder.packet_fdf\[$bit\]_reg" Q]
  set sink [pin_net "$builder.cip1_word\[[expr {16 + $bit}]\]_reg" D]
  if {$source ne $sink} {
    error "cip1_word\[[expr {16 + $bit}]\]_reg/D is not on packet_fdf\[$bit\]_reg/Q"
  }
}

# FILLER SITES
# Every filler cell in the builder's area, by row, in order of x.
set search_box [list [expr {1100 * $dbu}] [expr {1150 * $dbu}] [expr {1600 * $dbu}] [expr {1750 * $dbu}]]
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $search_box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    continue
  }
  dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fillers} $rows {
  dict set rows $y [lsort -integer -index 0 $fillers]
}

# METAL2 OVER THE ROWS
# Every other net keeps its wires, so a new cell under a Metal2 wire or a Via1 of another net could
# not be reached. The shapes on Metal2 and Via1 in the area, of signal and supply nets, are
# collected, and a run of fillers under any of them is not taken.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set via1 [[ord::get_db_tech] findLayer Via1]
set blocked [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
lassign $search_box x0 y0 x1 y1
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

proc block_rows {box} {
  lassign $box bx0 by0 bx1 by1
  set first [expr {($by0 - $::row_origin) / $::row_height}]
  set last [expr {($by1 - 1 - $::row_origin) / $::row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::blocked $row $box
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layers {}
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$sbox getTechLayer]]
        }
        if {[lsearch $layers $metal2] < 0} {
          continue
        }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          block_rows $box
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {[lsearch $layers $metal2] < 0} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        block_rows $box
      }
    }
  }
}
puts "ECO: shapes on Metal2 or its vias in [dict size $blocked] rows of the area"

# A pin is reachable when no such shape lies over it or within the Metal2 spacing of it.
set pin_clearance [expr {round(0.3 * $dbu)}]

proc pin_boxes {master orient} {
  set boxes {}
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set y0 [$geometry yMin]
        set y1 [$geometry yMax]
        if {$orient eq "MX"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [$geometry xMin] $y0 [$geometry xMax] $y1]
      }
    }
  }
  return $boxes
}

proc pins_reachable {master orient x y} {
  set row [expr {($y - $::row_origin) / $::row_height}]
  if {![dict exists $::blocked $row]} {
    return 1
  }
  set margin $::pin_clearance
  foreach pin [pin_boxes $master $orient] {
    lassign $pin px0 py0 px1 py1
    set px0 [expr {$x + $px0 - $margin}]
    set px1 [expr {$x + $px1 + $margin}]
    set py0 [expr {$y + $py0 - $margin}]
    set py1 [expr {$y + $py1 + $margin}]
    foreach box [dict get $::blocked $row] {
      if {[overlaps $box $px0 $py0 $px1 $py1]} {
        return 0
      }
    }
  }
  return 1
}

# The new cell takes a run of adjacent filler cells whose widths add up to its own exactly, so
# that no other filler is cut or added. The run nearest the target point is taken.
proc take_fillers {master target_x target_y} {
  set width [$master getWidth]
  set best {}
  set best_distance {}
  dict for {y fillers} $::rows {
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set sum 0
      set end [lindex $fillers $first 0]
      for {set last $first} {$last < $count && $sum < $width} {incr last} {
        lassign [lindex $fillers $last] x w
        if {$x != $end} {
          break
        }
        incr sum $w
        set end [expr {$x + $w}]
      }
      if {$sum != $width} {
        continue
      }
      set x [lindex $fillers $first 0]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      set orient [[lindex $fillers $first 2] getOrient]
      if {($best_distance eq "" || $distance < $best_distance) && [pins_reachable $master $orient $x $y]} {
        set best [list $y $first [expr {$last - 1}]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no run of filler cells fits [$master getName]"
  }
  lassign $best y first last
  set fillers [dict get $::rows $y]
  set taken [lrange $fillers $first $last]
  dict set ::rows $y [lreplace $fillers $first $last]
  return [list [lindex $taken 0 0] $y $taken]
}

# Centre of the instances that a new cell connects to.
proc centre {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set box [[find_inst $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# NEW CELLS
# nodata = FMT is 0x10 and the packet has no block. Each FDF bit of CIP1 becomes its packet_fdf bit
# OR nodata, since the NO-DATA FDF is 0xFF. The block count is compared at its registers, about
# 400 um from the header registers, so that one net crosses the distance instead of eight.
set removed_fillers {}
set added_cells {}
set added_nets {}
set new_nets [dict create]

proc add_cell {name master_name connections near} {
  set master [[ord::get_db] findMaster $master_name]
  lassign [centre $near] target_x target_y
  lassign [take_fillers $master $target_x $target_y] x y taken
  set orient [[lindex $taken 0 2] getOrient]
  foreach filler $taken {
    lappend ::removed_fillers [[lindex $filler 2] getName]
    odb::dbInst_destroy [lindex $filler 2]
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {![string match *_p_odb__dbNet $net]} {
      set net_name $net
      if {[dict exists $::new_nets $net_name]} {
        set net [dict get $::new_nets $net_name]
      } elseif {[$::block findNet $net_name] ne "NULL"} {
        error "net name $net_name is already in use"
      } else {
        set net [odb::dbNet_create $::block $net_name]
        dict set ::new_nets $net_name $net
        lappend ::added_nets $net_name
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $name
  puts "ECO: $name $master_name at ([expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]) $orient, in place of [llength $taken] filler cells"
}

proc register_net {register} {
  return [pin_net "$::builder.$register" Q]
}

set count_regs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count_regs "$builder.block_count\[$bit\]_reg"
}
set header_regs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend header_regs "$builder.cip1_word\[[expr {16 + $bit}]\]_reg"
}

# BLOCK COUNT ZERO
add_cell $builder.eco_count_low_zero sg13g2_nor4_1 [list \
  A [register_net {block_count[0]_reg}] B [register_net {block_count[1]_reg}] \
  C [register_net {block_count[2]_reg}] D [register_net {block_count[3]_reg}] \
  Y $builder.nodata_count_low_zero] [lrange $count_regs 0 3]
add_cell $builder.eco_count_high_zero sg13g2_nor4_1 [list \
  A [register_net {block_count[4]_reg}] B [register_net {block_count[5]_reg}] \
  C [register_net {block_count[6]_reg}] D [register_net {block_count[7]_reg}] \
  Y $builder.nodata_count_high_zero] [lrange $count_regs 4 7]
add_cell $builder.eco_has_blocks sg13g2_nand2_1 [list \
  A $builder.nodata_count_low_zero B $builder.nodata_count_high_zero Y $builder.nodata_has_blocks] \
  [list $builder.eco_count_low_zero $builder.eco_count_high_zero]

# FDF BITS
for {set bit 0} {$bit < 8} {incr bit} {
  set fdf_reg "$builder.packet_fdf\[$bit\]_reg"
  set header_reg "$builder.cip1_word\[[expr {16 + $bit}]\]_reg"
  [[find_inst $header_reg] findITerm D] disconnect
  add_cell $builder.eco_fdf_$bit sg13g2_or2_1 [list \
    A [register_net "packet_fdf\[$bit\]_reg"] B $builder.nodata X $builder.nodata_fdf_$bit] \
    [list $fdf_reg $header_reg]
  [[find_inst $header_reg] findITerm D] connect [dict get $new_nets $builder.nodata_fdf_$bit]
}

# FMT AM824
add_cell $builder.eco_fmt_upper_zero sg13g2_nor4_1 [list \
  A [register_net {packet_fmt[1]_reg}] B [register_net {packet_fmt[2]_reg}] \
  C [register_net {packet_fmt[3]_reg}] D [register_net {packet_fmt[5]_reg}] \
  Y $builder.nodata_fmt_upper_zero] \
  [list "$builder.packet_fmt\[1\]_reg" "$builder.packet_fmt\[2\]_reg" "$builder.packet_fmt\[3\]_reg" "$builder.packet_fmt\[5\]_reg"]
set or_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend or_cells $builder.eco_fdf_$bit
}
add_cell $builder.eco_nodata sg13g2_and3_2 [list \
  A [register_net {packet_fmt[4]_reg}] B $builder.nodata_fmt_upper_zero C $builder.nodata_even_empty \
  X $builder.nodata] [concat $or_cells [list "$builder.packet_fmt\[4\]_reg" $builder.eco_fmt_upper_zero]]
add_cell $builder.eco_even_empty sg13g2_nor2_1 [list \
  A [register_net {packet_fmt[0]_reg}] B $builder.nodata_has_blocks Y $builder.nodata_even_empty] \
  [list "$builder.packet_fmt\[0\]_reg" $builder.eco_nodata]

# ANTENNA DIODE
# The count's single net runs about 630 um, mostly on Metal3, into one small gate: without a diode
# its Metal3 ratio was 234 against the limit of 200 in a trial on release 1.2's layout. The diode
# stands beside that gate.
add_cell $builder.eco_has_blocks_diode sg13g2_antennanp [list A $builder.nodata_has_blocks] \
  [list $builder.eco_even_empty]

global_connect

# LEGALITY
# No cell other than the new ones has moved, so the check covers them and their neighbours.
check_placement -verbose
set report [open $report_dir/eco_cells.txt w]
puts $report "cells added [llength $added_cells]"
foreach name $added_cells {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $report "  $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]"
}
puts $report "nets added [llength $added_nets]"
foreach name $added_nets {
  puts $report "  $name"
}
puts $report "filler cells removed [llength $removed_fillers]"
foreach name $removed_fillers {
  puts $report "  $name"
}
close $report
puts "ECO: [llength $added_cells] cells and [llength $added_nets] nets added, [llength $removed_fillers] filler cells removed"

# TOUCHED NETS
# New nets, the packet_fdf nets, which lose their CIP1 sink, and the block_count nets lose any wires
# and are routed anew. The packet_fmt nets only gain a sink, and also load the D pins of the CIP1
# header registers, which sit beside the registers' scan enable vias: routed anew, two of them found
# no legal access there (release 1.2's layout, spacing to the held scan enable nets). They keep their
# wires, and the route adds a branch from their driver to the new pin.
set branches [dict create]
set routed $added_nets
foreach name $added_cells {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $routed || [$iterm isOutputSignal]} {
      continue
    }
    set header_sink 0
    foreach sink [$net getITerms] {
      if {[string match "$builder.cip1_word*_reg" [[$sink getInst] getName]] && [[$sink getMTerm] getName] eq "D"} {
        set header_sink 1
      }
    }
    if {$header_sink} {
      dict lappend branches [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    } else {
      lappend routed [$net getName]
    }
  }
}
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $report_dir/eco_nets.txt w]
foreach name $routed {
  puts $report $name
}
close $report
set report [open $report_dir/eco_branches.txt w]
dict for {name pins} $branches {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $name has no driver"
  }
  puts $report "$name [[$driver getInst] getName] [[$driver getMTerm] getName] [join $pins]"
}
close $report
puts "ECO: [llength $routed] nets routed anew, [dict size $branches] nets with a branch to a new pin"

save_stage eco_cells
write_def [file join $build_dir eco_cells $top.def]
