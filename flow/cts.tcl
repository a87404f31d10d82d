source flow/setup.tcl

read_kit_libs
read_db [stage_db chains]
read_sdc constraints/func.sdc
set_kit_rc
set_dont_use $dont_use_place

set block [ord::get_db_block]
set domains {core sys spi}
set domain_pads {core u_pads.u_pad_core_clk.u_cell sys u_pads.u_pad_phy_sysclk.u_cell spi u_pads.u_pad_spi_sck.u_cell}
set trunk_cell sg13g2_buf_16
set trunk_spacing 650.0
set delay_cell sg13g2_buf_4
set sram_lead 0.15                      ;# SRAM clock ahead of the flops, ns at slow
set far_radius 100.0                     ;# um: sinks within this of one another are neighbours
set far_neighbours 3                     ;# a sink with no more neighbours of its root than this is alone
set far_distance 300.0                   ;# um from the hub beyond which a lone sink gets its own trunk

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

proc sta_pins {pins} {
  return [lmap pin $pins {sta::find_pin $pin}]
}

proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  return [string match sg13g2_dl* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Inserts a buffer between the driver of a net and all of its loads, and returns the buffer.
proc buffer_net {net_name cell location prefix} {
  insert_buffer -buffer_cell $cell -net $net_name -location $location -buffer_name $prefix -net_name ${prefix}_net
  return [driver_of [$::block findNet $net_name]]
}

# Moves some loads of a net onto a new buffer, and returns the name of the buffer's output net.
proc split_net {pins cell location prefix} {
  insert_buffer -buffer_cell $cell -load_pins [sta_pins $pins] -location $location -buffer_name $prefix -net_name ${prefix}_net
  set inst [$::block findInst [lindex [split [lindex $pins 0] /] 0]]
  set iterm [$inst findITerm [lindex [split [lindex $pins 0] /] 1]]
  return [[$iterm getNet] getName]
}

# CORE EDGES AND MACRO KEEP-OUTS
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Trunk buffers keep twice the macro halo from a macro, because a trunk wire that runs along the
# edge of a halo was routed with long detours.
set keep_out [expr {2 * $macro_halo}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $keep_out}] [expr {[um [$box yMin]] - $keep_out}] \
      [expr {[um [$box xMax]] + $keep_out}] [expr {[um [$box yMax]] + $keep_out}]]
  }
}

# Moves a point over a macro to the nearest edge of its keep-out.
proc off_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [list $x0 $y]] [list [expr {$x1 - $x}] [list $x1 $y]] \
        [list [expr {$y - $y0}] [list $x $y0]] [list [expr {$y1 - $y}] [list $x $y1]]]
      return [lindex [lsort -real -index 0 $moves] 0 1]
    }
  }
  return $point
}

# TRUNK BY DISTANCE
# A trunk is a string of buffers along an L-shaped path, one every trunk_spacing um or a given
# number spread evenly. A point over a macro is moved to the nearest edge of its keep-out, because
# a dropped point left wires of over a millimetre whose slew doubled the delay of the next stage.
# The bend is taken on the side whose points move least.
proc path_points {from to horizontal_first {count 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  }
  set points {}
  for {set i 0} {$i <= $count} {incr i} {
    set d [expr {$length * $i / $count}]
    if {$horizontal_first} {
      if {$d <= $dx} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $d : -$d)}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $d - $dx : $dx - $d)}]]
      }
    } else {
      if {$d <= $dy} {
        set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]]
      } else {
        set point [list [expr {$x0 + ($x1 > $x0 ? $d - $dy : $dy - $d)}] $y1]
      }
    }
    lappend points [expr {$i == 0 ? $point : [off_macro $point]}]
  }
  return $points
}

# Distance that the points of a path were moved off macros
proc path_detour {points from to horizontal_first} {
  set ideal [path_points_free $from $to $horizontal_first [expr {[llength $points] - 1}]]
  set detour 0.0
  foreach point $points free $ideal {
    set detour [expr {$detour + abs([lindex $point 0] - [lindex $free 0]) + abs([lindex $point 1] - [lindex $free 1])}]
  }
  return $detour
}

proc path_points_free {from to horizontal_first count} {
  set boxes $::macro_boxes
  set ::macro_boxes {}
  set points [path_points $from $to $horizontal_first $count]
  set ::macro_boxes $boxes
  return $points
}

# The first point is left out where the net's driver already is a trunk buffer.
proc build_trunk {net_name from to prefix {from_buffer 0} {count 0}} {
  set first [path_points $from $to 1 $count]
  set second [path_points $from $to 0 $count]
  set points [expr {[path_detour $first $from $to 1] <= [path_detour $second $from $to 0] ? $first : $second}]
  if {$from_buffer} {
    set points [lrange $points 1 end]
  }
  set count 0
  foreach point $points {
    buffer_net $net_name $::trunk_cell $point ${prefix}_$count
    incr count
  }
  return $count
}

# PAD DRIVERS
# A clock pad cell gives 0.7 ns of slew into 0.3 pF, so each pad drives one buf_16 beside the roots
# of its domain. The test clock loads behind the core pad (the stagger chains, the falling-edge
# gate and the stagger muxes) get a trunk to the stagger muxes.
set stagger_point [location_um [$block findInst u_clk.u_stagger_1.u_cell]]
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
      lappend root_pins [pin_name $iterm]
    } else {
      lappend test_pins [pin_name $iterm]
    }
  }
  set root_location [location_um [$block findInst u_clk.u_root_${domain}_0.u_cell]]
  set pad_buffer_net [split_net [concat $root_pins $test_pins] $trunk_cell $root_location clock_pad_$domain]
  if {[llength $test_pins]} {
    set test_net [split_net $test_pins $trunk_cell $root_location clock_test_$domain]
    build_trunk $test_net $root_location $stagger_point clock_test_trunk 1
  }
}

# TEST CLOCK SOURCES
set test_sources [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set test_sources $group [[output_net [$block findInst u_clk.u_stagger_$group.u_cell]] getName]
}

# TEST CLOCK TRUNKS
# Each group's test clock gets one trunk to each domain's root. All twelve trunks get the stage count
# of the longest, spread evenly over their own path, so that they differ in wire only and the
# balance after the tree has little to add.
set test_stages 1
foreach domain $domains {
  lassign $stagger_point x0 y0
  lassign [location_um [$block findInst u_clk.u_root_${domain}_0.u_cell]] x1 y1
  set test_stages [expr {max($test_stages, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_spacing)))}]
}
puts "test trunks: $test_stages stages from the stagger muxes to every root"

set test_branches [dict create]
dict for {group source} $test_sources {
  foreach domain $domains {
    set root [$block findInst u_clk.u_root_${domain}_$group.u_cell]
    set branch [split_net [list [$root getName]/A1] $trunk_cell $stagger_point clock_test_${domain}_$group]
    build_trunk $branch $stagger_point [location_um $root] clock_test_${domain}_${group}_trunk 1 $test_stages
    dict set test_branches $group $domain $branch
  }
}

# SINKS OF EACH ROOT
# The sinks of a root are split by class: ungated flops, clock gates, SRAM clock pins and the scan
# port registers. Flops and gates share one trunk to a hub at their centre and get a net each from
# there, so that the flops can be held back by the delay of a gate and its subtree. The port
# registers lie along the pads, away from their group, so they get their own trunk from the root.
# SRAMs are set ahead of the flops by the useful skew.
proc centre_of {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [location_um [$::block findInst [lindex [split $pin /] 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [off_macro [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]]
}

set groups [dict create]
foreach domain $domains {
  for {set group 0} {$group < 4} {incr group} {
    set root [$block findInst u_clk.u_root_${domain}_$group.u_cell]
    set net [output_net $root]
    set classes [dict create flops {} gates {} srams {} ports {}]
    set lockups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_latch $inst]} {
        lappend lockups [list $iterm [driver_of [[$inst findITerm D] getNet]]]
      } elseif {[regexp {^u_pads\.scan_(in|out)_q} [$inst getName]]} {
        dict lappend classes ports [pin_name $iterm]
      } elseif {[is_flop $inst]} {
        dict lappend classes flops [pin_name $iterm]
      } elseif {[is_gate $inst]} {
        dict lappend classes gates [pin_name $iterm]
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend classes srams [pin_name $iterm]
      } else {
        error "clock root of $domain $group drives [pin_name $iterm]"
      }
    }
    set shared [concat [dict get $classes flops] [dict get $classes gates]]
    if {[llength $shared] == 0} {
      puts "root $domain $group drives nothing"
      continue
    }
    set root_location [location_um $root]
    set branches [dict create]

    # The trunk's buffers go in front of the root's loads, so the root's output net keeps its name and
    # ends at the hub, driven by the last trunk buffer.
    set hub [centre_of $shared]
    set hub_net [$net getName]
    set stages [build_trunk $hub_net $root_location $hub clock_trunk_${domain}_$group]

    # Port registers are taken by core edge in runs of at most four, and each run gets a trunk
    # from the hub and no tree. Taken at the root, they hung behind the shared trunk and a wire
    # back from the hub, and came 0.4 ns after the group's flops at fast.
    set by_edge [dict create]
    foreach pin [dict get $classes ports] {
      lassign [location_um [$block findInst [lindex [split $pin /] 0]]] x y
      set edge [lindex [lsort -real -index 0 [list [list [expr {$x - $core_left}] west $y] \
        [list [expr {$core_right - $x}] east $y] [list [expr {$y - $core_bottom}] south $x] \
        [list [expr {$core_top - $y}] north $x]]] 0]
      dict lappend by_edge [lindex $edge 1] [list [lindex $edge 2] $pin]
    }
    set runs {}
    dict for {edge items} $by_edge {
      set items [lsort -real -index 0 $items]
      for {set first 0} {$first < [llength $items]} {incr first 4} {
        lappend runs [lmap item [lrange $items $first [expr {$first + 3}]] {lindex $item 1}]
      }
    }
    set run 0
    foreach pins $runs {
      set port_hub [centre_of $pins]
      set branch [split_net $pins $trunk_cell $hub clock_ports_${domain}_$group]
      build_trunk $branch $hub $port_hub clock_ports_${domain}_${group}_trunk 1
      dict set branches ports:$run $branch
      incr run
    }

    # Step flops of the scan chains, which chains.tcl takes from the ends of a neighbouring group's
    # serpentine, lie outside their own group's region, alone. Left to the tree builder, they hung on
    # a mid-level buffer of the region's tree with a leaf wire of up to 1.4 mm (r09: 611 ps of clock
    # slew at typical, and the latest port register in capture). A flop or gate with at most
    # far_neighbours other sinks of its root within far_radius um, and over far_distance um from the
    # hub, is taken out of the tree. Such sinks within far_radius of one another form a run, and each
    # run gets a trunk from the hub like the port registers, and is balanced with the group.
    set far_runs {}
    set cells [dict create]
    set cell_size $::far_radius
    foreach class {flops gates} {
      foreach pin [dict get $classes $class] {
        lassign [location_um [$block findInst [lindex [split $pin /] 0]]] x y
        set key "[expr {int($x / $cell_size)}],[expr {int($y / $cell_size)}]"
        dict lappend cells $key [list $x $y $pin]
      }
    }
    set far_pins {}
    foreach class {flops gates} {
      set kept {}
      foreach pin [dict get $classes $class] {
        lassign [location_um [$block findInst [lindex [split $pin /] 0]]] x y
        set cx [expr {int($x / $cell_size)}]
        set cy [expr {int($y / $cell_size)}]
        set near 0
        for {set i -1} {$i <= 1} {incr i} {
          for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$cx + $i}],[expr {$cy + $j}]"
            if {[dict exists $cells $key]} {
              foreach other [dict get $cells $key] {
                if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $::far_radius} {
                  incr near
                }
              }
            }
          }
        }
        set hub_distance [expr {abs($x - [lindex $hub 0]) + abs($y - [lindex $hub 1])}]
        if {$near - 1 <= $::far_neighbours && $hub_distance > $::far_distance} {
          lappend far_pins [list $x $y $pin]
        } else {
          lappend kept $pin
        }
      }
      dict set classes $class $kept
    }
    while {[llength $far_pins]} {
      set far_pins [lassign $far_pins seed]
      set run [list [lindex $seed 2]]
      set rest {}
      foreach item $far_pins {
        if {abs([lindex $item 0] - [lindex $seed 0]) + abs([lindex $item 1] - [lindex $seed 1]) <= $::far_radius \
            && [llength $run] < 8} {
          lappend run [lindex $item 2]
        } else {
          lappend rest $item
        }
      }
      set far_pins $rest
      lappend far_runs $run
    }
    set run 0
    foreach pins $far_runs {
      set far_hub [centre_of $pins]
      set branch [split_net $pins $trunk_cell $hub clock_far_${domain}_$group]
      build_trunk $branch $hub $far_hub clock_far_${domain}_${group}_trunk 1
      dict set branches far:$run $branch
      puts [format "root %s %d: far run %d of %d sinks at %.0f %.0f um: %s" $domain $group $run [llength $pins] \
        {*}$far_hub [join $pins]]
      incr run
    }

    foreach class {flops gates} {
      set pins [dict get $classes $class]
      if {[llength $pins]} {
        dict set branches $class [split_net $pins $trunk_cell $hub clock_${class}_${domain}_$group]
      }
    }

    # An SRAM gets a trunk of its own from the hub to its pin edge and no tree, because the tree
    # builder's macro clustering clocks the SRAM pins later than the flops.
    set by_macro [dict create]
    foreach pin [dict get $classes srams] {
      dict lappend by_macro [lindex [split $pin /] 0] $pin
    }
    dict for {macro pins} $by_macro {
      set box [[[$block findInst $macro] findITerm A_CLK] getBBox]
      set pin_edge [off_macro [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
      set branch [split_net $pins $trunk_cell $hub clock_sram_${domain}_$group]
      build_trunk $branch $hub $pin_edge clock_sram_${domain}_${group}_trunk 1
      dict set branches srams:$macro $branch
    }

    # A lockup latch follows its launching flop onto that flop's clock net, so that both take the
    # same edge and the latch can hold the flop's bit.
    foreach lockup $lockups {
      lassign $lockup gate launching
      $gate disconnect
      $gate connect [[$launching findITerm CLK] getNet]
    }
    dict set groups $domain $group [dict create branches $branches hub_net $hub_net hub $hub]
    puts [format "root %s %d: %d flops, %d gates, %d SRAM pins, %d port registers, hub %.0f %.0f um, %d trunk buffers" \
      $domain $group [llength [dict get $classes flops]] [llength [dict get $classes gates]] \
      [llength [dict get $classes srams]] [llength [dict get $classes ports]] {*}$hub $stages]
  }
}

# TREE
# Leaves take at most eight sinks because the kit's fanout limit of 8 holds on clock nets too. Nets
# behind clock gates get a tree only when they are listed. The buffer list stops at buf_8 because
# the tree builder otherwise takes buf_16 for every level of the 500 gated nets. The tree builder
# skips a net whose driver is one of its own buffers, so the hubs and trunks use buf_16 alone.
set tree_nets {}
dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    foreach class {flops gates} {
      if {[dict exists $data branches $class]} {
        lappend tree_nets [dict get $data branches $class]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200

# Long wires between a tree's input and its root buffer get buffers. This reaches no leaf net, so the
# lone sinks outside a group's region have their own runs above.
repair_clock_nets

# FANOUT LIMIT
# The tree builder leaves a few nets behind clock gates with up to 16 sinks. Their sinks are split
# by position in runs of at most eight, each behind a buf_8.
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [lindex [location_um [$iterm getInst]] 0] [pin_name $iterm]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set runs [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($runs)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 1}]
    split_net $pins sg13g2_buf_8 [centre_of $pins] clock_fanout
  }
  puts "[$net getName]: [llength $loads] sinks split in $runs runs"
}

# BRANCH FEEDS
# The tree builder moves the buffer that drives a branch net to the root of the tree it builds,
# up to 600 um from the hub. Each moved buffer gets its own feed from the hub, buffered by distance.
estimate_parasitics -placement
dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    foreach class {flops gates} {
      if {![dict exists $data branches $class]} {
        continue
      }
      set branch_buffer [driver_of [$block findNet [dict get $data branches $class]]]
      set feed [[$branch_buffer findITerm A] getNet]
      set from [location_um [driver_of $feed]]
      set to [location_um $branch_buffer]
      if {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) > 0.5 * $trunk_spacing} {
        set feed [split_net [list [$branch_buffer getName]/A] $trunk_cell $from clock_feed_${class}_${domain}_$group]
        foreach point [lrange [path_points $from $to 1] 1 end-1] {
          buffer_net $feed $trunk_cell $point clock_feed_${class}_${domain}_${group}_trunk
        }
      }
    }
  }
}

# HUB FANOUT
# Each branch of a root starts with a buffer on the hub net: flops, gates, every SRAM, port run and
# far run. With the far runs, four hubs drove 9 to 14 of them in r11, over the kit's fanout limit of
# 8. Where a hub drives more than eight, far-run branches, then port-run and SRAM branches move
# behind splitter buffers at the hub, at most eight to a splitter, until the hub drives eight. Far
# runs came before their group's flops (design review L8), and the SRAM and port trunks are shorter
# than the flops' trees, so the splitter's stage takes the place of delay stages that the balances
# below would add; they even out the rest. The flop and gate branches keep their place on the hub.
proc hub_load {branch hub_net} {
  set inst [driver_of [$::block findNet $branch]]
  for {set step 0} {$step < 100} {incr step} {
    set feed [[$inst findITerm A] getNet]
    if {[$feed getName] eq $hub_net} {
      return [$inst getName]/A
    }
    set inst [driver_of $feed]
  }
  error "branch $branch does not lead back to hub net $hub_net"
}

dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    set hub_net [dict get $data hub_net]
    set loads [lmap iterm [[$block findNet $hub_net] getITerms] \
      {expr {[$iterm isOutputSignal] ? [continue] : [pin_name $iterm]}}]
    set excess [expr {[llength $loads] - 8}]
    if {$excess <= 0} {
      continue
    }
    set movable {}
    foreach prefix {far ports srams} {
      dict for {class branch} [dict get $data branches] {
        if {[string match $prefix:* $class]} {
          lappend movable [hub_load $branch $hub_net]
        }
      }
    }
    # Moving m loads onto ceil(m / 8) splitters takes m - ceil(m / 8) loads off the hub.
    set count 0
    while {$count < [llength $movable]} {
      incr count
      if {$count - int(ceil($count / 8.0)) >= $excess} {
        break
      }
    }
    set moved [lrange $movable 0 [expr {$count - 1}]]
    for {set first 0} {$first < $count} {incr first 8} {
      split_net [lrange $moved $first [expr {$first + 7}]] $trunk_cell [dict get $data hub] clock_hub_${domain}_$group
    }
    set left [llength [lmap iterm [[$block findNet $hub_net] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
    puts [format "root %s %d: hub drove %d branches, %d moved behind %d splitters, now %d" $domain $group \
      [llength $loads] $count [expr {int(ceil($count / 8.0))}] $left]
    if {$left > 8} {
      error "root $domain $group: hub still drives $left loads"
    }
  }
}
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# SINKS BELOW A NET
proc sinks_below {net_name} {
  set sinks {}
  set pending [list [$::block findNet $net_name]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_flop $inst] || [is_latch $inst]} {
        lappend sinks [pin_name $iterm]
      } elseif {[output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $sinks
}

# The late arrival is the one at the slow corner and the early arrival the one at the fast corner.
proc mean_arrival {pins {property arrival_max_rise}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay stages go beside the net's driver, so that the last one drives the wire that the driver did.
proc add_delay {net_name stages prefix} {
  set location [location_um [driver_of [$::block findNet $net_name]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    buffer_net $net_name $::delay_cell $location $prefix
  }
}

# BALANCE TO A GOAL
# Each item is {key net goal}. Delay stages go in front of the net's loads while the measured
# arrival of the key is more than 0.7 of a stage short of its goal, so no goal is passed by more
# than 0.3 of a stage. The goals stay fixed, so that a stage more or less never moves the other
# items. The stage delay starts from the given estimate and is measured after each pass.
proc balance {items measure label stage_delay} {
  foreach pass {1 2 3} {
    set inserted [dict create]
    foreach item $items {
      lassign $item key net_name goal
      set before [$measure $key]
      set stages [expr {int(($goal - $before) / $stage_delay + 0.3)}]
      if {$stages > 0} {
        add_delay $net_name $stages clock_balance
        dict set inserted $key [list $stages $before]
        puts [format "%s pass %d, %s: %d stages for %.3f ns" $label $pass $key $stages [expr {$goal - $before}]]
      }
    }
    if {[dict size $inserted] == 0} {
      break
    }
    estimate_parasitics -placement
    set total_delay 0.0
    set total_stages 0
    dict for {key change} $inserted {
      lassign $change stages before
      set total_delay [expr {$total_delay + [$measure $key] - $before}]
      incr total_stages $stages
    }
    set stage_delay [expr {max(0.03, $total_delay / $total_stages)}]
    puts [format "%s pass %d: %.3f ns a stage" $label $pass $stage_delay]
  }
}

# GATED BRANCH BALANCE
# In each group the ungated flops and the flops behind clock gates are brought to the later of
# their two mean arrivals. This is done at the fast corner, where the shift stagger is tightest,
# because the gate and the delay stages do not scale alike between the corners. Only the earlier
# branch is delayed.
proc fast_arrival {key} {
  return [mean_arrival [sinks_below $key] arrival_min_rise]
}

proc slow_arrival {key} {
  return [mean_arrival [sinks_below $key] arrival_max_rise]
}

proc flop_target {data measure} {
  set target 0.0
  foreach class {flops gates} {
    if {[dict exists $data branches $class]} {
      set target [expr {max($target, [$measure [dict get $data branches $class]])}]
    }
  }
  return $target
}

set items {}
dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    set target [flop_target $data fast_arrival]
    dict for {class net_name} [dict get $data branches] {
      if {![string match srams:* $class]} {
        lappend items [list $net_name $net_name $target]
      }
    }
  }
}
balance $items fast_arrival "branch" 0.07

# SRAM USEFUL SKEW
# SRAM clock pins are set sram_lead ahead of their group's flops at the slow corner, where the
# read path from the SRAM binds setup. The lead is also the earliest edge of most stagger groups,
# and at 0.40 ns the spread that it added left no stagger step between the shift limits (r09), so it
# is 0.15 ns, and the read paths are repaired at global route.
set items {}
dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    set target [flop_target $data slow_arrival]
    dict for {class net_name} [dict get $data branches] {
      if {[string match srams:* $class]} {
        lappend items [list $net_name $net_name [expr {$target - $sram_lead}]]
      }
    }
  }
}
balance $items slow_arrival "SRAM" 0.15

# GROUP BALANCE
# Every root, in all three domains, is brought to the longest delay from a root mux to the mean of
# its flops, at the slow corner where insertion is capped. In func this costs nothing beyond the
# latest root, and in the test modes it keeps the three domains of a group together behind the
# matched test trunks.
proc root_delay {key} {
  set root [$::block findInst $key]
  set flops [lmap pin [sinks_below [[output_net $root] getName]] {expr {[string match */CLK $pin] ? $pin : [continue]}}]
  return [expr {[mean_arrival $flops] - [get_property [sta::find_pin $key/X] arrival_max_rise]}]
}

set delays [dict create]
dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    set key u_clk.u_root_${domain}_$group.u_cell
    dict set delays $key [root_delay $key]
    puts [format "root %s %d: %.3f ns from mux to flops" $domain $group [dict get $delays $key]]
  }
}
set longest [tcl::mathfunc::max {*}[dict values $delays]]
set items {}
dict for {key delay} $delays {
  lappend items [list $key [[output_net [$block findInst $key]] getName] $longest]
}
balance $items root_delay "root" 0.13

# TEST TRUNK BALANCE
# The test trunks of all groups are matched at the fast corner, from the core pad to each root's
# test input. Their delay is measured in func, where the stagger muxes pass the undelayed pad as
# they do in capture, so capture is balanced over all groups and domains. The stagger steps of
# shift are added in front of the stagger muxes afterwards.
proc test_arrival {key} {
  return [get_property [sta::find_pin $key/A1] arrival_min_rise]
}

set latest 0.0
dict for {group by_domain} $test_branches {
  foreach domain $domains {
    set latest [expr {max($latest, [test_arrival u_clk.u_root_${domain}_$group.u_cell])}]
  }
}
set items {}
dict for {group by_domain} $test_branches {
  dict for {domain branch} $by_domain {
    lappend items [list u_clk.u_root_${domain}_$group.u_cell $branch $latest]
  }
}
balance $items test_arrival "test trunk" 0.07
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ARRIVALS BY SCENE
# Returns the early and late arrival of a clock pin's rising edge at one corner. In shift the rising
# edge of a group 2 or 3 pin comes from the falling edge of the pad, so either pad edge is taken; a pin
# with rising edges from both would be clocked twice a period and stops the stage.
proc pin_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene [sta::find_pin $pin]
  set text [sta::redirect_string_end]
  set found [regexp -all -inline {[\^v]\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text]
  if {[llength $found] == 0} {
    error "no rising clock arrival at $pin"
  }
  if {[llength $found] > 3} {
    error "rising clock arrivals from both pad edges at $pin"
  }
  lassign $found -> early late
  return [list $early $late]
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Collects early and late arrivals of every sink by domain and group at both corners.
proc collect_arrivals {} {
  set result [dict create]
  dict for {domain by_group} $::groups {
    dict for {group data} $by_group {
      set root [$::block findInst u_clk.u_root_${domain}_$group.u_cell]
      foreach pin [sinks_below [[output_net $root] getName]] {
        if {$::flops_only && ![string match */CLK $pin]} {
          continue
        }
        foreach scene {slow fast} {
          lassign [pin_arrival $pin $scene] early late
          dict lappend result [list $domain $group $scene early] $early
          dict lappend result [list $domain $group $scene late] $late
        }
      }
    }
  }
  return $result
}

# REPORTS
set report_dir $build_dir/reports
set flops_only 0
set func_arrivals [collect_arrivals]
set report [open $report_dir/cts_latency.txt w]
puts $report "func, pad to flop and SRAM clock pins, ns (early min, mean of late, late max)"
puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s %8s %8s" domain group sinks "slow min" "mean" "max" "fast min" "mean" "max"]
dict for {domain by_group} $groups {
  dict for {group data} $by_group {
    set line [format "%-6s %-6d %6d" $domain $group [llength [dict get $func_arrivals [list $domain $group slow late]]]]
    foreach scene {slow fast} {
      set low [lindex [summary [dict get $func_arrivals [list $domain $group $scene early]]] 0]
      lassign [summary [dict get $func_arrivals [list $domain $group $scene late]]] -> mean high
      append line [format " %8.3f %8.3f %8.3f" $low $mean $high]
    }
    puts $report $line
  }
}

# SRAM LEAD
# Each SRAM clock pin against the mean of the flops on its data outputs, through any repeaters,
# late arrivals at slow.
puts $report "\nSRAM clock lead over the read register, slow, ns"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  set registers {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isOutputSignal]} {
        continue
      } elseif {[is_flop $cell]} {
        lappend registers [$cell getName]/CLK
      } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend pending [output_net $cell]
      }
    }
  }
  set sram [get_property [sta::find_pin [$inst getName]/A_CLK] arrival_max_rise]
  if {[llength $registers]} {
    puts $report [format "%-24s %8.3f %8.3f %8.3f" $wrapper $sram [mean_arrival $registers] [expr {[mean_arrival $registers] - $sram}]]
  }
}
close $report

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/cts_setup.txt

# SHIFT CLOCK
# The shift clock is set up on the finished tree: one 20 ns clock on the core pad with the test SDC's
# nominal 9.35 ns high phase, and both test controls high.
delete_clock [get_clocks {sys_clk spi_clk}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins u_clk.u_fall_latch/Q]
create_clock -name core_clk -period 20.0 -waveform {0.0 9.35} [get_ports core_clk]
set_propagated_clock [all_clocks]
unset_timing_derate
set flops_only 0

# STAGGER MARGIN
# Where the earliest sink of a group comes less than stagger_step after the latest sink of the group
# before it at the fast corner, the delayed input of that group's stagger mux gets delay stages.
# Only shift passes through them, so neither functional insertion nor capture gets longer. SRAM clock
# pins count, although the SRAMs are disabled in shift, because their lead over the flops is the
# earliest edge of most groups. Arrivals are taken without the OCV derate, as the stagger check
# takes them.
# Groups 2 and 3 follow the falling edge, one high phase after groups 0 and 1, so the span at slow
# holds one delay chain and the edge delay of each phase; every 0.1 ns of step at fast costs about
# 0.24 ns of the span at slow, which must stay within 18 ns. The step into group 2 is the high phase
# less a chain and takes no stages.
set stagger_step 2.30                   ;# 2.0 ns and a margin for routed wires
proc group_sinks {group} {
  set pins {}
  foreach domain $::domains {
    if {[dict exists $::groups $domain $group]} {
      set root [$::block findInst u_clk.u_root_${domain}_$group.u_cell]
      lappend pins {*}[sinks_below [[output_net $root] getName]]
    }
  }
  return $pins
}

proc fast_early_range {group} {
  set values [lmap pin [group_sinks $group] {lindex [pin_arrival $pin fast] 0}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set stage_delay 0.05
set previous [fast_early_range 0]
for {set group 1} {$group < 4} {incr group} {
  foreach attempt {1 2} {
    set range [fast_early_range $group]
    set short [expr {$stagger_step - ([lindex $range 0] - [lindex $previous 1])}]
    set stages [expr {int(ceil($short / $stage_delay))}]
    if {$stages <= 0} {
      break
    }
    set mux u_clk.u_stagger_$group.u_cell
    set input [$block findInst $mux]
    set net [[$input findITerm A1] getNet]
    if {[[[driver_of $net] getMaster] getName] ne $delay_cell || [llength [$net getITerms]] > 2} {
      set net [$block findNet [split_net [list $mux/A1] $delay_cell [location_um $input] clock_stagger]]
      incr stages -1
    }
    add_delay [$net getName] $stages clock_stagger
    puts [format "stagger group %d: %d stages for %.3f ns" $group $stages $short]
    estimate_parasitics -placement
  }
  set previous [fast_early_range $group]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts

# STAGGER REPORT
# The step between groups is the earliest sink of a group against the latest of the group before
# it, over all three domains together.
set shift_arrivals [collect_arrivals]
set report [open $report_dir/cts_latency.txt a]
puts $report "\nshift, pad to flop and SRAM clock pins of all domains, ns (early min, mean of late, late max)"
puts $report [format "%-6s %6s %8s %8s %8s %8s %8s %8s" group sinks "slow min" "mean" "max" "fast min" "mean" "max"]
set extremes [dict create]
for {set group 0} {$group < 4} {incr group} {
  set line ""
  foreach scene {slow fast} {
    set early {}
    set late {}
    foreach domain $domains {
      if {[dict exists $shift_arrivals [list $domain $group $scene early]]} {
        lappend early {*}[dict get $shift_arrivals [list $domain $group $scene early]]
        lappend late {*}[dict get $shift_arrivals [list $domain $group $scene late]]
      }
    }
    lassign [summary $early] low -> early_high
    lassign [summary $late] late_low mean high
    dict set extremes $scene $group [list $low $early_high $late_low $high]
    append line [format " %8.3f %8.3f %8.3f" $low $mean $high]
  }
  puts $report [format "%-6d %6d%s" $group [llength $late] $line]
}

# The step is given at one derate, early against early and late against late, because the chain
# and trunk before the group roots are common to both groups. Early against late adds the 5% derate
# of that common path, which no physical edge shows.
foreach scene {slow fast} {
  set steps {}
  set pessimistic {}
  for {set group 1} {$group < 4} {incr group} {
    lassign [dict get $extremes $scene [expr {$group - 1}]] before_low before_early_high before_late_low before_high
    lassign [dict get $extremes $scene $group] low early_high late_low high
    lappend steps [format %.3f [expr {min($low - $before_early_high, $late_low - $before_high)}]]
    lappend pessimistic [format %.3f [expr {$low - $before_high}]]
  }
  puts $report "step at $scene, group 1 to 3: $steps (early against late: $pessimistic)"
}
foreach scene {slow fast} {
  puts $report [format "span at %s (latest group 3 less earliest group 0): %.3f" $scene \
    [expr {[lindex [dict get $extremes $scene 3] 3] - [lindex [dict get $extremes $scene 0] 0]}]]
}
close $report
