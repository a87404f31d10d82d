source flow/setup.tcl

read_kit_libs
read_db [stage_db place]

set block [ord::get_db_block]
set domains {core sys spi}
set domain_pads {core u_pads.u_pad_core_clk.u_cell sys u_pads.u_pad_phy_sysclk.u_cell spi u_pads.u_pad_spi_sck.u_cell}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ROOT NETS
# Roots 1 to 3 drive nothing in the netlist, so their output nets are made here.
set root_nets [dict create]
foreach domain $domains {
  for {set group 0} {$group < 4} {incr group} {
    set root [$block findInst u_clk.u_root_${domain}_$group.u_cell]
    if {$root eq "NULL"} {
      error "clock root u_clk.u_root_${domain}_$group not found"
    }
    set output [$root findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block u_clk.root_${domain}_$group]
      $output connect $net
    }
    $net setSigType CLOCK
    dict set root_nets $domain $group $net
  }
}

# SINKS OF THE GROUP 0 ROOTS
# A sink unit is a flop, an SRAM, or a clock gate together with the flops behind it. The scan port
# registers stay on group 0, so that every test port register shares one clock arrival.
set units {}
set port_registers 0
foreach domain $domains {
  set net [dict get $root_nets $domain 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_pads\.scan_(in|out)_q} $name]} {
      incr port_registers
      continue
    }
    if {[string match sg13g2_sdf* $master]} {
      lappend units [list $domain flop $iterm 1 {*}[centre $inst]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set flops {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          if {![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            error "clock gate $name drives [[$load getInst] getName], which is not a scan flop"
          }
          lappend flops [$load getInst]
        }
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $flops {
        lassign [centre $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $flops]
      if {$count == 0} {
        error "clock gate $name drives no flop"
      }
      lappend units [list $domain gate $iterm $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {[[$inst getMaster] isBlock]} {
      set kind [expr {[[$iterm getMTerm] getName] eq "A_CLK" ? "sram" : "sram_bist"}]
      lappend units [list $domain $kind $iterm 0 {*}[centre $inst]]
    } else {
      error "clock root of $domain drives [$iterm getName] of $master"
    }
  }
}
if {$port_registers != 16} {
  error "found $port_registers scan port registers on the core root, expected 16"
}

# REGIONS
# The core is cut at the weighted median of flop x, and each half at the median of its flop y, so
# the four regions hold nearly equal flop counts. Groups run 0 south-west, 1 north-west,
# 2 north-east and 3 south-east, so that consecutive groups share an edge.
proc weighted_median {units index} {
  set sorted [lsort -real -index $index $units]
  set total 0
  foreach unit $sorted {
    incr total [lindex $unit 3]
  }
  set running 0
  foreach unit $sorted {
    incr running [lindex $unit 3]
    if {2 * $running >= $total} {
      return [lindex $unit $index]
    }
  }
  return 0.0
}

set split_x [weighted_median $units 4]
set west_units [lmap unit $units {expr {[lindex $unit 4] < $split_x ? $unit : [continue]}}]
set east_units [lmap unit $units {expr {[lindex $unit 4] >= $split_x ? $unit : [continue]}}]
set split_west_y [weighted_median $west_units 5]
set split_east_y [weighted_median $east_units 5]
puts [format "region cuts: x %.1f um, west y %.1f um, east y %.1f um" $split_x $split_west_y $split_east_y]

proc region_group {x y} {
  if {$x < $::split_x} {
    return [expr {$y < $::split_west_y ? 0 : 1}]
  }
  return [expr {$y >= $::split_east_y ? 2 : 3}]
}

# CLOCK PIN MOVES
set counts [dict create]
foreach domain $domains {
  for {set group 0} {$group < 4} {incr group} {
    foreach kind {flops gates srams} {
      dict set counts $domain $group $kind 0
    }
  }
}
foreach unit $units {
  lassign $unit domain kind iterm weight x y
  set group [region_group $x $y]
  if {$group != 0} {
    $iterm disconnect
    $iterm connect [dict get $root_nets $domain $group]
  }
  dict with counts $domain $group {
    incr flops $weight
    switch $kind {
      gate { incr gates }
      sram { incr srams }
    }
  }
}

# ROOT PLACEMENT
# Each domain's four roots sit in a column just inside the core edge facing that domain's pad.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set inset 12.0
foreach domain $domains {
  lassign [centre [$block findInst [dict get $domain_pads $domain]]] pad_x pad_y
  for {set group 0} {$group < 4} {incr group} {
    set offset [expr {($group - 1.5) * 6.0}]
    if {$pad_x < $core_left} {
      set location [list [expr {$core_left + $inset}] [expr {$pad_y + $offset}]]
    } elseif {$pad_x > $core_right} {
      set location [list [expr {$core_right - $inset}] [expr {$pad_y + $offset}]]
    } elseif {$pad_y > $core_top} {
      set location [list [expr {$pad_x + $offset}] [expr {$core_top - $inset}]]
    } else {
      set location [list [expr {$pad_x + $offset}] [expr {$core_bottom + $inset}]]
    }
    set root [$block findInst u_clk.u_root_${domain}_$group.u_cell]
    $root setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
    $root setPlacementStatus PLACED
  }
}

# STAGGER PLACEMENT
# The test clock of each group runs from its stagger mux to the core, sys and spi roots with
# matched delay, so the muxes and delay chains are placed at the point whose longest Manhattan
# distance to the three root columns is least. Points within twice the macro halo are not taken.
set root_points [lmap domain $domains {centre [$block findInst u_clk.u_root_${domain}_0.u_cell]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - 2 * $macro_halo}] [expr {[um [$box yMin]] - 2 * $macro_halo}] \
      [expr {[um [$box xMax]] + 2 * $macro_halo}] [expr {[um [$box yMax]] + 2 * $macro_halo}]]
  }
}
set best {}
set best_distance 1e9
for {set x [expr {$core_left + 50.0}]} {$x < $core_right - 50.0} {set x [expr {$x + 10.0}]} {
  for {set y [expr {$core_bottom + 50.0}]} {$y < $core_top - 50.0} {set y [expr {$y + 10.0}]} {
    set blocked 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set longest 0.0
    foreach point $root_points {
      set longest [expr {max($longest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$longest < $best_distance} {
      set best_distance $longest
      set best [list $x $y]
    }
  }
}
lassign $best stagger_x stagger_y
puts [format "stagger point %.0f %.0f um, %.0f um from the farthest root" $stagger_x $stagger_y $best_distance]
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clk\.u_(stagger|step|fall)_} $name]} {
    set dx [expr {($index % 6) * 6.0}]
    set dy [expr {($index / 6) * 3.78}]
    $inst setLocation [ord::microns_to_dbu [expr {$stagger_x + $dx}]] [ord::microns_to_dbu [expr {$stagger_y + $dy}]]
    $inst setPlacementStatus PLACED
    incr index
  }
}

detailed_placement
check_placement -verbose

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/groups.txt w]
puts $report [format "%-6s %-6s %8s %6s %6s" domain group flops gates srams]
set group_totals {0 0 0 0}
foreach domain $domains {
  for {set group 0} {$group < 4} {incr group} {
    dict with counts $domain $group {
      puts $report [format "%-6s %-6d %8d %6d %6d" $domain $group $flops $gates $srams]
      lset group_totals $group [expr {[lindex $group_totals $group] + $flops}]
    }
  }
}
puts $report "flops per group: $group_totals"
close $report
puts "flops per group: $group_totals"

save_stage groups
