source flow/setup.tcl

read_kit_libs
read_db [stage_db chains]
read_sdc constraints/func.sdc
set_kit_rc
set_dont_use $dont_use_place

set block [ord::get_db_block]
set domains {core sys spi}
set domain_pads {core u_pads.u_pad_core_clk.u_cell sys u_pads.u_pad_phy_sysclk.u_cell spi u_pads.u_pad_spi_sck.u_cell}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin [pin_name $iterm]}]
}

proc place_at {inst location} {
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
}

# PAD DRIVERS
# A clock pad cell gives 0.7 ns of slew into 0.3 pF, so each pad drives one buf_16 placed beside the
# roots of its domain. The test clock loads behind it (the stagger chains and the group 0 test inputs
# of all three domains) get a second buf_16 beside the stagger muxes, so that group 0 reaches the
# core, sys and spi roots over the same kind of wire as groups 1 to 3. The buffers are moved by hand
# because insert_buffer places a buffer at the centre of its loads.
foreach domain $domains {
  set pad [$block findInst [dict get $domain_pads $domain]]
  set pad_net [[$pad findITerm p2c] getNet]
  set root_pins {}
  set test_pins {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match u_clk.u_root_${domain}_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      lappend root_pins $iterm
    } else {
      lappend test_pins $iterm
    }
  }
  set root_location [location_um [$block findInst u_clk.u_root_${domain}_0.u_cell]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] -load_pins [sta_pins [concat $root_pins $test_pins]] \
    -buffer_name clock_pad_buffer_$domain -net_name clock_pad_$domain
  set pad_buffer_net [[lindex $root_pins 0] getNet]
  place_at [driver_of $pad_buffer_net] $root_location
  if {[llength $test_pins]} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_buffer_net getName] -load_pins [sta_pins $test_pins] \
      -buffer_name clock_test_buffer_$domain -net_name clock_test_$domain
    place_at [driver_of [[lindex $test_pins 0] getNet]] [location_um [$block findInst u_clk.u_stagger_1.u_cell]]
  }
}

# TREE
# Leaves take at most eight sinks because the kit's fanout limit of 8 holds on clock nets too. Nets
# behind clock gates get a tree only when they are listed. The buffer list stops at buf_8 because
# the tree builder otherwise takes buf_16 for every level of the 500 gated nets.
set tree_nets {}
set group_nets [dict create]
foreach domain $domains {
  for {set group 0} {$group < 4} {incr group} {
    set net [output_net [$block findInst u_clk.u_root_${domain}_$group.u_cell]]
    if {[llength [$net getITerms]] < 2} {
      puts "root $domain $group drives nothing"
      continue
    }
    lappend tree_nets [$net getName]
    dict set group_nets $domain $group [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100

# A step flop of a scan chain hangs on the tree of a neighbouring group and lies outside that
# group's region, so its leaf wire can run for a millimetre. Long clock wires get buffers.
repair_clock_nets

# TRUNK DRIVERS
# The tree's own root buffer sits at the centre of its sinks, up to 1.5 mm from the root mux, and a
# mux2_1 cannot drive that wire. Each root mux gets a buf_16 beside it.
proc add_root_buffer {domain group cell suffix} {
  set root [$::block findInst u_clk.u_root_${domain}_$group.u_cell]
  set net [output_net $root]
  insert_buffer -buffer_cell $cell -net [$net getName] \
    -buffer_name clock_${suffix}_buffer_${domain}_$group -net_name clock_${suffix}_${domain}_$group
  place_at [driver_of $net] [location_um $root]
}

dict for {domain groups} $group_nets {
  dict for {group net_name} $groups {
    add_root_buffer $domain $group sg13g2_buf_16 trunk
  }
}
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# GROUP LATENCY
# Sinks are found from each root mux through the tree and the clock gates.
proc group_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
        lappend sinks [pin_name $iterm]
      } elseif {[output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $sinks
}

proc latency {pins property} {
  set values [lmap pin $pins {get_property [sta::find_pin $pin] $property}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set group_pins [dict create]
dict for {domain groups} $group_nets {
  dict for {group net_name} $groups {
    set root [$block findInst u_clk.u_root_${domain}_$group.u_cell]
    dict set group_pins $domain $group [group_sinks [output_net $root]]
  }
}

# GROUP BALANCE
# The tree builder balances each root net alone, so the four groups of a domain are brought to the
# latest group's mean arrival by buffers between each earlier group's root mux and its trunk driver.
# A second pass corrects the estimate of one stage's delay.
proc group_means {domain} {
  set means [dict create]
  dict for {group pins} [dict get $::group_pins $domain] {
    dict set means $group [lindex [latency $pins arrival_max_rise] 1]
  }
  return $means
}

set stage_delay 0.10
foreach pass {1 2} {
  foreach domain $domains {
    set means [group_means $domain]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {group mean} $means {
      set stages [expr {int(round(($latest - $mean) / $stage_delay))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        add_root_buffer $domain $group sg13g2_buf_4 balance
      }
      if {$stages} {
        puts [format "pass %d, %s group %d: %d balance buffers for %.2f ns" $pass $domain $group $stages [expr {$latest - $mean}]]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# REPORTS
set report_dir $build_dir/reports
set report [open $report_dir/cts_latency.txt w]
puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s" domain group sinks "min" mean "max" "min fast"]
dict for {domain groups} $group_pins {
  dict for {group pins} $groups {
    lassign [latency $pins arrival_max_rise] low mean high
    lassign [latency $pins arrival_min_rise] fast_low
    puts $report [format "%-6s %-6d %6d %8.3f %8.3f %8.3f %8.3f" $domain $group [llength $pins] $low $mean $high $fast_low]
  }
}
close $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/cts_setup.txt

save_stage cts
