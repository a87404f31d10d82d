source checks/layout/common.tcl

set block [read_design $::env(CHECK_ODB)]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# CHAIN LIST
set file [open $::env(CHAIN_LIST)]
set chains [dict create]
set listed_group [dict create]
foreach line [split [read $file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name group domain
  if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
    fault "chain $chain: position $position of $name is out of sequence"
  }
  dict lappend chains $chain $name
  dict set listed_group $name $group
}
close $file

# GROUPS FROM THE CLOCK TREE
set clock_group [dict create]
dict for {key roots} [clock_roots $block] {
  lassign $key domain group
  foreach root $roots {
    set net [[$root findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [clock_sinks $net] {
      dict set clock_group [[$iterm getInst] getName] $group
    }
  }
}

# SCAN FLOPS
# Names in the list carry no escapes, so every lookup goes through the same unescaped form.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
set group_of [dict create]
dict for {name group} $clock_group {
  dict set group_of [string map {\\ {}} $name] $group
}

proc group_of {name} {
  return [expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : "-"}]
}

# The register whose output reaches this scan input through buffers and delay cells.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return -
    }
    set source [$driver getInst]
    if {[string match sg13g2_sdf* [[$source getMaster] getName]]} {
      return [string map {\\ {}} [$source getName]]
    }
    if {[string match sg13g2_dllrq* [[$source getMaster] getName]]} {
      set net [[$source findITerm D] getNet]
      continue
    }
    set inputs [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return "[$source getName] ([[$source getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return -
}

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance_to {inst pad} {
  set cell [$inst getBBox]
  set box [$pad getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [um [expr {round(hypot($dx, $dy))}]]
}

# Group sequence of a chain, runs written as group x count.
proc group_profile {names} {
  set runs {}
  set previous ""
  set count 0
  foreach name [concat $names END] {
    set group [expr {$name eq "END" ? "" : [group_of $name]}]
    if {$group eq $previous} {
      incr count
      continue
    }
    if {$count == 1} {
      lappend runs $previous
    } elseif {$count > 1} {
      lappend runs "$previous x $count"
    }
    set previous $group
    set count 1
  }
  return [join $runs ", "]
}

# CHAINS
# A port register counts as beside its pad within 200 um of the pad cell.
set pad_distance 200.0
set seen [dict create]
set lengths {}
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-5s %-14s %-14s %6s %7s %7s  %s" chain "scan in" "scan out" flops "in (um)" "out (um)" groups]
foreach chain [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $chain]
  set side [expr {$chain % 2 ? "sin0" : "sin1"}]
  set bit [expr {$chain / 2}]
  set scan_in "${side}_data\[$bit\]"
  set scan_out "[string map {sin sout} $side]_data\[$bit\]"
  set first "u_pads.scan_in_q\[$chain\]_reg"
  set last "u_pads.scan_out_q\[$chain\]_reg"
  if {[lindex $names 0] ne $first || [lindex $names end] ne $last} {
    fault "chain $chain runs from [lindex $names 0] to [lindex $names end], not from $first to $last"
  }

  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      fault "chain $chain: $name is not a scan flop of the design"
      continue
    }
    if {[dict exists $seen $name]} {
      fault "chain $chain: $name is already in chain [dict get $seen $name]"
    }
    dict set seen $name $chain
    if {[group_of $name] ne [dict get $listed_group $name]} {
      fault "chain $chain: $name is listed in group [dict get $listed_group $name] but clocked by group [group_of $name]"
    }
  }

  set distances {}
  foreach {name port} [list $first $scan_in $last $scan_out] {
    set pad [pad_of_port $port]
    if {![dict exists $scan_flops $name] || $pad eq "NULL"} {
      fault "chain $chain: no register $name or no pad on $port"
      lappend distances -
      continue
    }
    if {[group_of $name] ne "0"} {
      fault "chain $chain: port register $name is in group [group_of $name]"
    }
    set distance [distance_to [dict get $scan_flops $name] $pad]
    lappend distances [format %.0f $distance]
    if {$distance > $pad_distance} {
      fault [format "chain %d: %s lies %.0f um from the pad of %s" $chain $name $distance $port]
    }
  }

  if {[string match *stage1_q* [lindex $names end-1]]} {
    fault "chain $chain ends on synchronizer first stage [lindex $names end-1]"
  }
  for {set i 1} {$i < [llength $names]} {incr i} {
    set previous [lindex $names [expr {$i - 1}]]
    set name [lindex $names $i]
    if {[group_of $previous] ne "-" && [group_of $name] ne "-" && abs([group_of $name] - [group_of $previous]) > 1} {
      fault "chain $chain: $previous (group [group_of $previous]) to $name (group [group_of $name]) spans two steps"
    }
    if {[dict exists $scan_flops $name]} {
      set source [scan_source [dict get $scan_flops $name]]
      if {$source ne $previous} {
        fault "chain $chain: scan input of $name comes from $source, the list has $previous"
      }
    }
  }

  set length [expr {[llength $names] - 2}]
  lappend lengths $length
  puts $report [format "%-5d %-14s %-14s %6d %7s %7s  %s" $chain $scan_in $scan_out $length {*}$distances [group_profile $names]]
}

dict for {name inst} $scan_flops {
  if {![dict exists $seen $name]} {
    fault "scan flop $name is in no chain"
  }
}

# LENGTHS
set limit_pct 5.0
set spread inf
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] / double([tcl::mathfunc::min {*}$lengths]) - 1.0)}]
}
if {$spread > $limit_pct} {
  fault [format "longest chain is %.2f%% longer than the shortest, limit %.1f%%" $spread $limit_pct]
}
puts $report [format "%d chains, %d scan flops, lengths %s" [dict size $chains] [dict size $scan_flops] $lengths]
foreach text [lrange $faults 0 49] {
  puts $report $text
}
if {[llength $faults] > 50} {
  puts $report "... [expr {[llength $faults] - 50}] more faults"
}
if {[llength $faults]} {
  puts $report [format "FAIL chain_length %.2f%% spread, %d faults" $spread [llength $faults]]
} else {
  puts $report [format "PASS chain_length %.2f%% spread" $spread]
}
close $report
