source flow/setup.tcl

read_kit_libs
read_db [stage_db groups]

set block [ord::get_db_block]
set domains {core sys spi}
set chain_ports {
  0 {sin1_data[0] sout1_data[0]} 1 {sin0_data[0] sout0_data[0]}
  2 {sin1_data[1] sout1_data[1]} 3 {sin0_data[1] sout0_data[1]}
  4 {sin1_data[2] sout1_data[2]} 5 {sin0_data[2] sout0_data[2]}
  6 {sin1_data[3] sout1_data[3]} 7 {sin0_data[3] sout0_data[3]}
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ROOT NETS
set root_nets [dict create]
set root_of_net [dict create]
foreach domain $domains {
  for {set group 0} {$group < 4} {incr group} {
    set net [[[$block findInst u_clk.u_root_${domain}_$group.u_cell] findITerm X] getNet]
    dict set root_nets $domain $group $net
    dict set root_of_net [$net getName] [list $domain $group]
  }
}

# GROUP OF EVERY FLOP
# A flop hangs on a group root directly or behind one clock gate.
set flop_group [dict create]
set flop_domain [dict create]
set gated [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  set behind_gate 0
  set driver [driver_of $net]
  if {$driver ne "NULL" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
    set behind_gate 1
    set net [[$driver findITerm CLK] getNet]
  }
  if {![dict exists $root_of_net [$net getName]]} {
    error "$name is clocked by [$net getName], which is no group root"
  }
  lassign [dict get $root_of_net [$net getName]] domain group
  dict set flop_group $name $group
  dict set flop_domain $name $domain
  dict set gated $name $behind_gate
  if {![regexp {^u_pads\.scan_(in|out)_q} $name]} {
    lappend flops $inst
  }
}

proc move_to_group {inst group} {
  set name [$inst getName]
  if {[dict get $::gated $name]} {
    error "$name sits behind a clock gate and cannot change group"
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [dict get $::root_nets [dict get $::flop_domain $name] $group]
  dict set ::flop_group $name $group
}

# SYNCHRONIZER PAIRS
# A first stage is followed in its chain by its own second stage, so its Q keeps a single load and
# no chain can end on it. Both stages are put in the second stage's group. Synthesis may name the
# second stage after the wire it drives, so it is found as the flop on the first stage's Q.
set second_stage [dict create]
set paired [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![string match *stage1_q* $name]} {
    continue
  }
  set next NULL
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "NULL"} {
    error "synchronizer stage $name drives no second stage"
  }
  if {[dict get $flop_group $name] != [dict get $flop_group [$next getName]]} {
    move_to_group $inst [dict get $flop_group [$next getName]]
  }
  dict set second_stage $name $next
  dict set paired [$next getName] 1
}

# UNITS BY GROUP
# A unit is one flop, or a synchronizer pair at the place of its first stage.
set units [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $flop_group $name] [list [um $x] [um $y] $members]
}

# STITCH ORDER
# Each group is cut at its median flop x into a west half for chain 2g (entering on sin1_data) and an
# east half for chain 2g+1 (sin0_data). A half is stitched as a serpentine of horizontal strips from
# north to south, because every chain leaves on the south side.
proc flop_count {list} {
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

proc serpentine {list} {
  set count [flop_count $list]
  set xs [lmap unit $list {lindex $unit 0}]
  set ys [lmap unit $list {lindex $unit 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
  set strip [expr {max(8.0, sqrt(3.0 * $width * $height / $count))}]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach unit $list {
    set row [expr {int(($top - [lindex $unit 1]) / $strip)}]
    set key [expr {$row % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list $row $key $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc is_step_candidate {unit} {
  set members [lindex $unit 2]
  return [expr {[llength $members] == 1 && ![dict get $::gated [[lindex $members 0] getName]]}]
}

set chains [dict create]
for {set group 0} {$group < 4} {incr group} {
  set sorted [lsort -real -index 0 [dict get $units $group]]
  set half [expr {[flop_count $sorted] / 2}]
  set running 0
  set cut 0
  foreach unit $sorted {
    if {$running >= $half} {
      break
    }
    incr running [llength [lindex $unit 2]]
    incr cut
  }
  set halves [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]

  foreach side {0 1} {
    set chain [expr {2 * $group + $side}]
    set order [serpentine [lindex $halves $side]]

    # Stagger steps. Up one group per flop at the start, down one group per flop at the end, with the
    # step flops taken from the ungated flops at each end of the serpentine.
    set step_up {}
    set index 0
    while {[llength $step_up] < $group - 1} {
      if {[is_step_candidate [lindex $order $index]]} {
        lappend step_up [lindex $order $index 2 0]
        set order [lreplace $order $index $index]
      } else {
        incr index
      }
    }
    set step_down {}
    set index [expr {[llength $order] - 1}]
    while {[llength $step_down] < $group} {
      if {[is_step_candidate [lindex $order $index]]} {
        lappend step_down [lindex $order $index 2 0]
        set order [lreplace $order $index $index]
      }
      incr index -1
    }
    set step 1
    foreach inst $step_up {
      move_to_group $inst $step
      incr step
    }
    set step [expr {$group - 1}]
    foreach inst $step_down {
      move_to_group $inst $step
      incr step -1
    }

    set cells [list [$block findInst "u_pads.scan_in_q\\\[$chain\\\]_reg"]]
    lappend cells {*}$step_up
    foreach unit $order {
      lappend cells {*}[lindex $unit 2]
    }
    lappend cells {*}$step_down
    lappend cells [$block findInst "u_pads.scan_out_q\\\[$chain\\\]_reg"]
    dict set chains $chain $cells
  }
}

# STITCHING
# The scan input register keeps the scan input that the scan stage gave it. Every later cell takes
# the Q of the one before.
foreach inst $flops {
  [$inst findITerm SCD] disconnect
}
dict for {chain cells} $chains {
  for {set i 1} {$i < [llength $cells]} {incr i} {
    set from [lindex $cells [expr {$i - 1}]]
    set to [lindex $cells $i]
    set output [$from findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$from getName]_scan]
      $output connect $net
    }
    set scan_input [$to findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
  }
}

# CHAIN CHECKS
set faults {}
set lengths {}
dict for {chain cells} $chains {
  lappend lengths [expr {[llength $cells] - 2}]
  set previous 0
  foreach inst $cells {
    set group [dict get $flop_group [$inst getName]]
    if {abs($group - $previous) > 1} {
      lappend faults "chain $chain steps from group $previous to $group at [$inst getName]"
    }
    set previous $group
  }
  if {[string match *stage1_q* [[lindex $cells end-1] getName]]} {
    lappend faults "chain $chain ends on a synchronizer first stage"
  }
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
if {$spread > 5.0} {
  lappend faults [format "chain lengths %s are %.1f%% from their mean" $lengths $spread]
}
if {[llength $faults]} {
  error [join $faults "\n"]
}

# PORT REGISTERS
# Placement pulls the scan port registers toward their chains, up to a millimetre from the pads. Each
# one is put back on the core edge in front of its pad, so that every test port sees the group 0
# clock at the pad and the long wire lies inside the shift cycle.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set inset 8.0
proc pad_cell {port} {
  regsub {\[([0-9]+)\]} $port {_\1} stem
  set pad [$::block findInst u_pads.u_pad_$stem.u_cell]
  if {$pad eq "NULL"} {
    error "no pad cell for $port"
  }
  return $pad
}
dict for {chain cells} $chains {
  lassign [dict get $chain_ports $chain] scan_in scan_out
  foreach {register port} [list [lindex $cells 0] $scan_in [lindex $cells end] $scan_out] {
    set box [[pad_cell $port] getBBox]
    set x [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2}]], $core_x0 + $inset), $core_x1 - $inset - 5.0)}]
    set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], $core_y0 + $inset), $core_y1 - $inset - 4.0)}]
    $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $register setPlacementStatus PLACED
  }
}

# LOCKUP LATCHES
# Where a chain steps up a group, the capturing flop is clocked one stagger step after the launching
# one. Delay cells on that hop would cost functional setup, because the kit's scan flop times SCD in
# every mode, so a latch on the launching flop's own clock net holds the bit until the low phase.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches [dict create]
dict for {chain cells} $chains {
  dict set latches $chain {}
  for {set i 1} {$i < [llength $cells]} {incr i} {
    set from [lindex $cells [expr {$i - 1}]]
    set to [lindex $cells $i]
    set group [dict get $flop_group [$to getName]]
    if {$group != [dict get $flop_group [$from getName]] + 1} {
      continue
    }
    set name scan_lockup_${chain}_$group
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set reset_net [odb::dbNet_create $block ${name}_reset]
    [$tie findITerm L_HI] connect $reset_net
    [$latch findITerm RESET_B] connect $reset_net
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm D] connect [[$from findITerm Q] getNet]
    set scan_input [$to findITerm SCD]
    $scan_input disconnect
    set latch_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $latch_net
    $scan_input connect $latch_net

    # Latch and tie go on the core side of the launching flop, and legalization takes them from there.
    lassign [$from getLocation] x y
    set latch_width [[$latch getMaster] getWidth]
    set tie_width [[$tie getMaster] getWidth]
    if {[um $x] < ($core_x0 + $core_x1) / 2} {
      set latch_x [expr {$x + [[$from getMaster] getWidth]}]
      set tie_x [expr {$latch_x + $latch_width}]
    } else {
      set latch_x [expr {$x - $latch_width}]
      set tie_x [expr {$latch_x - $tie_width}]
    }
    foreach {inst inst_x} [list $latch $latch_x $tie $tie_x] {
      $inst setOrient [$from getOrient]
      $inst setLocation $inst_x $y
      $inst setPlacementStatus PLACED
    }
    dict lappend latches $chain $latch
  }
}
global_connect

# A chain of group g enters in group 0 and steps up one group at a time, so it holds g latches.
dict for {chain chain_latches} $latches {
  if {[llength $chain_latches] != $chain / 2} {
    lappend faults "chain $chain has [llength $chain_latches] lockup latches for [expr {$chain / 2}] steps up"
  }
}
if {[llength $faults]} {
  error [join $faults "\n"]
}
detailed_placement
check_placement -verbose

# CHAIN LIST
# One line per cell, from scan input register to scan output register, for the shift simulation.
file mkdir $build_dir/chains
set list_file [open $build_dir/chains/scan_chains.txt w]
puts $list_file "# chain position instance group domain"
dict for {chain cells} $chains {
  set position 0
  foreach inst $cells {
    set name [$inst getName]
    puts $list_file [format "%d %d %s %d %s" $chain $position [string map {\\ {}} $name] \
      [dict get $flop_group $name] [dict get $flop_domain $name]]
    incr position
  }
}
close $list_file

set report [open $build_dir/reports/chains.txt w]
puts $report [format "%-6s %-14s %-14s %7s %8s" chain "scan in" "scan out" length latches]
dict for {chain cells} $chains {
  lassign [dict get $chain_ports $chain] scan_in scan_out
  puts $report [format "%-6d %-14s %-14s %7d %8d" $chain $scan_in $scan_out [expr {[llength $cells] - 2}] \
    [llength [dict get $latches $chain]]]
}
puts $report [format "spread from the mean length %.2f%%" $spread]
set group_flops {0 0 0 0}
dict for {name group} $flop_group {
  lset group_flops $group [expr {[lindex $group_flops $group] + 1}]
}
puts $report "flops per group after the steps: $group_flops"
puts $report "lockup latches: [join [lmap latch [concat {*}[dict values $latches]] {$latch getName}]]"
close $report
puts "chain lengths $lengths, spread [format %.2f $spread]%, flops per group $group_flops, [llength [concat {*}[dict values $latches]]] lockup latches"

save_stage chains
