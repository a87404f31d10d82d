source flow/setup.tcl

read_kit_libs
read_db [stage_db place]

set block [ord::get_db_block]
set failures 0

# A miss listed in signoff/pending as check_floorplan.NAME is reported as open and does not fail the
# run. A listed item that passes fails, so that the row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> name]} {
      lappend pending $name
    }
  }
  close $file
}

proc judge {name passed detail} {
  set listed [expr {$name in $::pending}]
  if {$passed && $listed} {
    set verdict STALE
    incr ::failures
  } elseif {$passed} {
    set verdict PASS
  } elseif {$listed} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-5s %-22s %s" $verdict $name $detail]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# DIE AND CORE
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
judge die [expr {$die eq [list 0.0 0.0 $die_size $die_size]}] "die $die"
judge core [expr {$core eq $core_box}] "core $core"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$utilization <= $utilization_max}] \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, at most %.0f%%)" $utilization $cell_area $macro_area $utilization_max]

# SRAM PLACEMENT
# The pin edge of each SRAM is the side on which its signal pins lie.
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ($x0 + $x1) / 2.0}]
  set dy [expr {$sum_y / $count - ($y0 + $y1) / 2.0}]
  if {abs($dy) > abs($dx)} {
    return [expr {$dy > 0 ? "N" : "S"}]
  }
  return [expr {$dx > 0 ? "E" : "W"}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
judge sram_count [expr {[llength $srams] == 12}] "[llength $srams] SRAMs"

set core_middle_x [expr {($core_left + $core_right) / 2.0}]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]
set sram_faults {}
foreach inst $srams {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set side [pin_side $inst]
  if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
    lappend sram_faults "$name outside the core"
  }
  if {abs($x0 / 0.48 - round($x0 / 0.48)) > 1e-6} {
    lappend sram_faults "$name off the 0.48 um pin grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend sram_faults "$name is [$inst getPlacementStatus]"
  }
  switch -glob $name {
    u_itx.* { set wanted [list S [expr {$centre_y > $core_middle_y}]] }
    u_irx.* { set wanted [list N [expr {$centre_y < $core_middle_y}]] }
    u_aq.u_tx* { set wanted [list N [expr {$centre_x > $core_middle_x && $centre_y > $core_middle_y}]] }
    u_aq.u_rx* { set wanted [list S [expr {$centre_x > $core_middle_x && $centre_y < $core_middle_y}]] }
    default { set wanted [list ? 0] }
  }
  lassign $wanted wanted_side in_region
  if {$side ne $wanted_side} {
    lappend sram_faults "$name pins face $side, not $wanted_side"
  }
  if {!$in_region} {
    lappend sram_faults "$name outside its region"
  }
}
judge sram_orientation [expr {![llength $sram_faults]}] [join [linsert $sram_faults end "12 placed as planned"] "; "]

# CHANNELS
# Facing edges keep a channel wherever a pin edge is involved, and back-to-back edges at least two halos.
set channel_faults {}
set narrowest 1e9
for {set i 0} {$i < [llength $srams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    set a [lindex $srams $i]
    set b [lindex $srams $j]
    lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend channel_faults "[$a getName] overlaps [$b getName]"
      continue
    }
    if {$gap_x >= 0 && $gap_y >= 0} {
      continue
    }
    if {$gap_y >= 0} {
      set gap $gap_y
      set a_faces [expr {[pin_side $a] eq ($ay0 > $by0 ? "S" : "N")}]
      set b_faces [expr {[pin_side $b] eq ($by0 > $ay0 ? "S" : "N")}]
    } else {
      set gap $gap_x
      set a_faces [expr {[pin_side $a] eq ($ax0 > $bx0 ? "W" : "E")}]
      set b_faces [expr {[pin_side $b] eq ($bx0 > $ax0 ? "W" : "E")}]
    }
    set needed [expr {$a_faces || $b_faces ? $channel_min : 2 * $macro_halo}]
    if {$gap + 1e-6 < $needed} {
      lappend channel_faults [format "%s to %s %.1f um (at least %.0f)" [$a getName] [$b getName] $gap $needed]
    }
    if {$a_faces || $b_faces} {
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
}
judge channels [expr {![llength $channel_faults]}] [join [linsert $channel_faults end [format "narrowest pin channel %.1f um" $narrowest]] "; "]

# KEEP-OUTS
# No cell may sit in a halo. The channel blockages are soft, so repair buffers and a few legalised
# cells may enter them, but the channels must stay mostly free for wires.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [box_um [$blockage getBBox]]
  }
}
set halo_cells 0
set channel_area [lrepeat [llength $soft_boxes] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] sx0 sy0 sx1 sy1
    if {$x1 > $sx0 - $macro_halo && $x0 < $sx1 + $macro_halo && $y1 > $sy0 - $macro_halo && $y0 < $sy1 + $macro_halo} {
      incr halo_cells
      break
    }
  }
  set index 0
  foreach box $soft_boxes {
    lassign $box bx0 by0 bx1 by1
    set overlap_x [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set overlap_y [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lset channel_area $index [expr {[lindex $channel_area $index] + $overlap_x * $overlap_y}]
    }
    incr index
  }
}
judge halos [expr {$halo_cells == 0}] "$halo_cells cells within $macro_halo um of an SRAM"

set channel_density_max 0.25
set densest 0.0
set index 0
foreach box $soft_boxes {
  lassign $box bx0 by0 bx1 by1
  set densest [expr {max($densest, [lindex $channel_area $index] / (($bx1 - $bx0) * ($by1 - $by0)))}]
  incr index
}
judge channel_blockages [expr {[llength $soft_boxes] == 5 && $densest <= $channel_density_max}] \
  [format "%d soft blockages, densest %.0f%% filled (at most %.0f%%)" [llength $soft_boxes] [expr {100 * $densest}] [expr {100 * $channel_density_max}]]

# PAD SIDES
proc pad_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set size $::die_size
  set distances [list N [expr {$size - $y1}] S $y0 E [expr {$size - $x1}] W $x0]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc pad_wanted {name} {
  switch -regexp -- $name {
    {^u_pads\.u_pad_phy_} { return N }
    {^u_pads\.u_pad_(sin0_|spi_)} { return E }
    {^u_pads\.u_pad_(sin1_|core_clk|rst_n|test_mode|scan_en)} { return W }
    {^u_pads\.u_pad_sout[01]_} { return S }
    {^u_pads\.u_pad_(io)?v(dd|ss)_north} { return N }
    {^u_pads\.u_pad_(io)?v(dd|ss)_east} { return E }
    {^u_pads\.u_pad_(io)?v(dd|ss)_south} { return S }
    {^u_pads\.u_pad_v(dd|ss)_west} { return W }
  }
  return ?
}

set pad_faults {}
set side_counts [dict create N 0 E 0 S 0 W 0]
set side_pads [dict create N {} E {} S {} W {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [pad_side $inst]
  dict incr side_counts $side
  dict lappend side_pads $side $inst
  if {[pad_wanted [$inst getName]] ne $side} {
    lappend pad_faults "[$inst getName] on $side"
  }
}
judge pad_sides [expr {![llength $pad_faults] && $side_counts eq {N 18 E 20 S 24 W 17}}] \
  [join [linsert $pad_faults end "pads per side $side_counts"] "; "]

# Supply pads break the kit's rules where they abut another pad.
set abutting 0
dict for {side pads} $side_pads {
  set spans {}
  foreach inst $pads {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend spans [expr {$side in {N S} ? [list $x0 $x1] : [list $y0 $y1]}]
  }
  set spans [lsort -real -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1] < 1.0} {
      incr abutting
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_Filler* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
judge pad_fillers [expr {$abutting == 0 && $fillers > 0}] "$abutting abutting pads, $fillers I/O fillers"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set track_faults {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set x_pitch [expr {[llength [$grid getGridX]] > 1 ? [um [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]] : 0}]
  set y_pitch [expr {[llength [$grid getGridY]] > 1 ? [um [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]] : 0}]
  if {$x_pitch != 0.48 || $y_pitch != 0.42} {
    lappend track_faults "$layer_name $x_pitch x $y_pitch"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
    }
  }
}
judge routing_layers [expr {[lindex $signal_layers end] eq "Metal5" && ![llength $track_faults] && $high_wires == 0}] \
  [join [linsert $track_faults end "signals on [join $signal_layers -], $high_wires signal shapes above Metal5"] "; "]

# TOPMETAL2 SPACING
# TopMetal2 lines wider than 5 um keep 5 um to any neighbour that runs beside them for over 50 um.
set thick_lines {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend thick_lines [linsert [box_um $box] 0 $net_name]
      }
    }
  }
}
set spacing_faults 0
set closest 1e9
for {set i 0} {$i < [llength $thick_lines]} {incr i} {
  lassign [lindex $thick_lines $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $thick_lines]} {incr j} {
    lassign [lindex $thick_lines $j] net_b bx0 by0 bx1 by1
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0 || min($bx1 - $bx0, $by1 - $by0) > 5.0}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {!$wide || ($gap_x <= 0 && $gap_y <= 0) || ($gap_x > 0 && $gap_y > 0)} {
      continue
    }
    set run [expr {$gap_x > 0 ? min($ay1, $by1) - max($ay0, $by0) : min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$run > 50.0} {
      set closest [expr {min($closest, $gap)}]
      if {$gap < 5.0} {
        incr spacing_faults
      }
    }
  }
}
judge topmetal2_spacing [expr {[llength $thick_lines] > 0 && $spacing_faults == 0}] \
  [format "%d TopMetal2 supply shapes, %d pairs closer than 5 um, closest long neighbour %.1f um" \
    [llength $thick_lines] $spacing_faults $closest]

# SCAN
# Every flop is a scan flop whose enable comes from the scan_en pad, through buffers only.
set enable_pin [[$block findInst u_pads.u_pad_scan_en.u_cell] findITerm p2c]
proc from_scan_pad {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $::enable_pin} {
      return 1
    }
    set cell [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_} [$cell getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
set plain_flops 0
set scan_flops 0
set loose_enables 0
set checked_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master]} {
    incr plain_flops
  }
  if {![regexp {^sg13g2_sdf} $master]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr loose_enables
    continue
  }
  if {![dict exists $checked_nets [$net getName]]} {
    dict set checked_nets [$net getName] [from_scan_pad $net]
  }
  if {![dict get $checked_nets [$net getName]]} {
    incr loose_enables
  }
}
judge scan_swap [expr {$plain_flops == 0 && $scan_flops > 0 && $loose_enables == 0}] \
  "$scan_flops scan flops, $plain_flops plain flops, $loose_enables enables not from scan_en"

# PLACEMENT AND SUPPLIES
set placement_clean [expr {![catch {check_placement} message]}]
judge legal_placement $placement_clean [expr {$placement_clean ? "check_placement clean" : $message}]
foreach net_name {VDD VSS} {
  set grid_clean [expr {![catch {check_power_grid -net $net_name} message]}]
  judge grid_$net_name $grid_clean [expr {$grid_clean ? "every instance reaches the grid" : $message}]
}

puts "$failures failed"
if {$failures} {
  exit 1
}
