source flow/setup.tcl

set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
read_kit_libs
read_db [stage_db $::env(ECO_INPUT)]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set report_dir $build_dir/reports

# EXTRACTED PARASITICS
# Repair reads the routed wires, because global route misjudges the detours around the SRAMs and
# the wiring at their pins. New and changed nets get global-route estimates.
# The last ECO reads the extraction of the ECO route (ECO_SPEF_DIR eco_last).
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "eco"}]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$spef_dir/${top}_$corner.spef
}

# NETS WITHOUT WIRES
# A net that an earlier session made or changed has lost its wires, and a net that it made is in no
# SPEF, so the timer would see such a net with its pins' capacitance alone. In r13 the last setup
# session read three hold cells' nets on the worst path at 0.003 pF, routed they were 0.026 pF, and
# its +0.26 ns on that path was -0.157 ns at sign-off. Each net without wires therefore gets a wire
# load from the half perimeter of its pins, at the kit's signal wire capacitance (0.173 fF/um) and
# 1.3 times that length for detours. The timer uses the SPEF wherever it has the net, so this
# changes only the nets that the SPEF lacks, and repair's own estimates replace it on nets that a
# session changes.
proc load_unwired_nets {{factor 1.3}} {
  set loaded 0
  set missed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      incr missed
      continue
    }
    set_load [expr {$factor * $length * 1.73072e-4}] $sta_net
    incr loaded
  }
  puts "ECO: $loaded nets without wires given a wire load of $factor times their pins' half perimeter, $missed not found in the timer"
}
load_unwired_nets

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $::mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  report_tns
}
report_corners "before ECO"

# REROUTED NETS
# A net whose cells an earlier session resized or moved has lost its wires but is still in the SPEF,
# so the timer reads it at its detailed-route length, and the ECO route can lay it much longer: in
# r13 the net of _53380_/Y (ten pins across 400 um, round the receive SRAMs) went from 0.120 pF of
# wire at detailed route to 0.311 pF after the ECO route, 3.1 times its pins' half perimeter at the
# kit's 0.173 fF/um, and broke the 0.3 pF limit at sign-off. Each signal net without wires is
# therefore judged once more at the given multiple of its half perimeter, plus its pins' own
# capacitance, and its driver is taken where that exceeds 85% of its limit. The returned list pairs a driver key with its entry, as below.
proc rerouted_capacitance_drivers {factor} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $xs] < 2 || [llength [$net getBTerms]]} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    # The kit's limit is 0.3 pF for most outputs, and 0.3 pF per unit of drive for its buffers and
    # inverters (2.4 pF for sg13g2_buf_8); some other cells of size 2 allow 0.6 pF, taken as 0.3.
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set limit 0.064
    } elseif {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [$master getName] -> kind size]} {
      set limit [expr {0.3 * max(1, $size)}]
    } else {
      set limit 0.3
    }
    # Input pins of the kit's cells are 2 to 8 fF: 6 fF each is taken for them.
    set estimate [expr {$factor * $length * 1.73072e-4 + 0.006 * ([llength $xs] - 1)}]
    if {$estimate > 0.85 * $limit} {
      lappend found "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [list [$driver getInst] $net $driver]
    }
  }
  return $found
}

# SLEW AND CAPACITANCE
# repair_design judges a wire by its own estimate when it has no global-route parasitics, and so
# passes the nets that detour around the SRAMs. Each driver that breaks a limit on the extracted
# wires is therefore upsized, or buffered where it has no larger size. A buffer at the driver leaves
# a long wire as slow as before, so a net whose farthest load is more than 400 um away also gets a
# repeater halfway between the driver and its loads. Pads and SRAMs are left to their own limits.
# Clock pins are held to 180 ps at the slow corner here, which keeps them under the sign-off limit
# of 150 ps at the typical corner.
proc buffer_electrical_violators {{with_clock_pins 1} {rerouted_factor 0} {take_near 1}} {
  # Pins within 8% of the slew limit are taken with those over it. The ECO route lays longer wires
  # than the global-route estimates of the nets that this session changes, and r12's ECO, which
  # took only the pins over a limit, left 14 pins at slow up to 6% over the slew limit after its
  # route. Pins within 15% of the capacitance limit are taken, since r13's route took two register
  # outputs from 0.272 and 0.264 pF at this session to 0.317 and 0.302 pF at sign-off. Clock pins
  # are judged in functional mode only, where the clock tree is the one that the registers use.
  # SRAM inputs are taken from 85% of their limit, because sign-off read r12's at up to 19% more
  # than the ECO's estimate (0.654 ns at A_DIN[14] of u_irx.u_bank0 against about 0.55 ns), and
  # each gets a buffer beside its pin: the drivers of these nets are mostly repeaters at their
  # largest size already, and the slew comes from the wire.
  set file $::report_dir/eco_electrical.txt
  report_check_types -max_slew -max_capacitance -max_count 20000 -digits 4 > $file
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  set names {}
  set sram_pins [dict create]
  set near 0
  set kind ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name limit value slack status]} {
      continue
    }
    if {$kind eq "slew" && $value > ($take_near ? 0.85 : 1.0) * $limit && [set pin [sta::find_pin $name]] ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        dict set sram_pins $name [list $pin $iterm]
        continue
      }
    }
    if {$status eq "VIOLATED" || ($take_near && $value > ($kind eq "capacitance" ? 0.85 : 0.92) * $limit)} {
      lappend names $name
      if {$status eq "MET"} {
        incr near
      }
    }
  }
  set sram_inputs 0
  dict for {name entry} $sram_pins {
    lassign $entry pin iterm
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -buffer_name eco_sram_in \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr sram_inputs
  }
  set clock_pins 0
  if {$with_clock_pins} {
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] > 0.18} {
        lappend names [get_full_name $pin]
        incr clock_pins
      }
    }
  }
  set drivers [dict create]
  set rerouted 0
  if {$rerouted_factor > 0} {
    foreach {key entry} [rerouted_capacitance_drivers $rerouted_factor] {
      dict set drivers $key $entry
      incr rerouted
    }
  }
  # The names are the timer's, where a bus bit's brackets are not escaped as they are in the
  # database, so the database's findITerm misses every pin on a bus-bit register (r11 left all of
  # them, the two clock pins over the limit among them). The timer finds the pin and gives its
  # database terminal. A port has none and is left to its pad.
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        # Keyed by the pin, since an SRAM drives many of the nets.
        dict set drivers "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" \
          [list [$candidate getInst] $net $candidate]
      }
    }
  }
  set upsized 0
  set sram_outputs 0
  set buffered 0
  set split 0
  set held 0
  dict for {key entry} $drivers {
    lassign $entry inst net driver_pin
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    # An SRAM output gets a buffer beside its pin, so that the SRAM drives a short wire and the
    # buffer the rest. In r12 eight read data outputs drove up to 71.8 fF against their 64 fF.
    if {[[$inst getMaster] isBlock] && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      set box [$driver_pin getBBox]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name eco_sram
      incr sram_outputs
      continue
    }
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock] || [string match u_clk.u_root_* $name]
        || [string match u_clk.u_stagger_* $name] || [string match sg13g2_*_16 $master]} {
      continue
    }

    # The select and test clock nets of the root and stagger muxes are held since global route, and
    # a buffer on them stops the ECO (RSZ-3003), so their drivers are only upsized.
    if {[$net isDoNotTouch]} {
      if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
        replace_cell $name sg13g2_${kind}_[expr {$size == 8 ? 16 : 8}]
        incr upsized
      } else {
        incr held
      }
      continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    set span 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend loads [list $load_x $load_y]
        set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if {[llength $loads] && [ord::dbu_to_microns $span] > 400.0 && [$net getSigType] ne "CLOCK"} {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set middle_x [expr {($x + $sum_x / [llength $loads]) / 2}]
      set middle_y [expr {($y + $sum_y / [llength $loads]) / 2}]
      # insert_buffer -net puts the buffer in front of all loads, and the net keeps its name on the
      # load side. The buffer at the driver therefore goes in first and the halfway repeater after
      # it. In the other order (r11) the buffer at the driver went in behind the repeater, and the
      # driver drove the wire to the repeater and back: a sg13g2_a22oi_1 on the BIST read data
      # drove 297 fF and made the worst functional setup path (-0.938 ns).
      if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
        replace_cell $name sg13g2_${kind}_[expr {$size == 8 ? 16 : 8}]
      } else {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
        -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] -buffer_name eco_slew
      incr split
    } elseif {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
      replace_cell $name sg13g2_${kind}_[expr {$size == 8 ? 16 : 8}]
      incr upsized
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew
      incr buffered
    }
  }
  puts "ECO: [dict size $drivers] drivers over a slew or capacitance limit or near it ($near pins within 8% of the slew or 15% of the capacitance limit, $clock_pins clock pins, $rerouted rerouted nets), $upsized upsized, $buffered buffered at the driver, $split given a repeater halfway, $sram_outputs SRAM outputs and $sram_inputs SRAM inputs buffered, $held left on held nets"
}

# SPREAD CLOCK LEAVES
# The tree builder can leave registers far apart on one leaf buffer. In r12 a leaf of the subtree
# of clock gate _74155_ drove two registers 445 um north and two 280 um south of it over 0.32 pF of
# wire round the SRAMs, and their clock pins read 366 ps at typical after the leaf was upsized to
# sg13g2_buf_16, since a larger driver does not speed up the far end of a resistive wire. Each leaf
# net with a clock pin over 180 ps at slow and a load more than 100 um from its driver is split:
# its loads are grouped, each group of loads within 120 um of the group's farthest one, and the
# leaf buffer is copied once for each group but the one nearest to it, the copy at the group's
# centre on the leaf buffer's own input net. Each register thus keeps its number of stages. r13
# put a new buffer in front of every group instead, and the stage that it added took the latest
# core_clk arrival from 3.411 to 3.645 ns, over the 3.5 ns insertion limit. A leaf whose driver is
# no plain buffer, or whose input net would get more than eight loads, is left to the upsizing
# below. The setup and hold repair that follows in the session sees the new arrivals.
proc split_spread_clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 0.18} {
      set net [get_nets -of_objects $pin]
      dict set leaves [get_full_name $net] $net
    }
  }
  set split 0
  set copies 0
  set kept 0
  dict for {name net} $leaves {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} {
      incr kept
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver [list [$iterm getInst] {*}$location]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}$location]
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      incr kept
      continue
    }
    lassign $driver leaf driver_x driver_y
    set master [$leaf getMaster]
    set input [$leaf findITerm A]
    if {![string match sg13g2_buf_* [$master getName]] || $input eq "NULL" || [set parent [$input getNet]] eq "NULL"
        || [$parent isDoNotTouch]} {
      incr kept
      continue
    }
    set far 0
    foreach load $loads {
      set far [expr {max($far, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y))}]
    }
    if {[ord::dbu_to_microns $far] <= 100.0} {
      incr kept
      continue
    }
    set groups {}
    while {[llength $loads]} {
      set seed [lindex $loads 0]
      set seed_distance -1
      foreach load $loads {
        set distance [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
        if {$distance > $seed_distance} {
          set seed $load
          set seed_distance $distance
        }
      }
      set group {}
      set rest {}
      foreach load $loads {
        if {[ord::dbu_to_microns [expr {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2])}]] <= 120.0} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      lappend groups $group
      set loads $rest
    }
    set parent_loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr parent_loads
      }
    }
    if {[llength $groups] < 2 || $parent_loads + [llength $groups] - 1 > 8} {
      incr kept
      continue
    }
    # The group nearest to the leaf buffer stays on it.
    set centres {}
    set nearest 0
    set nearest_distance -1
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest [llength $centres]
        set nearest_distance $distance
      }
      lappend centres [list $x $y]
    }
    set index -1
    foreach group $groups centre $centres {
      if {[incr index] == $nearest} {
        continue
      }
      set name eco_clock_leaf_$::clock_copies
      incr ::clock_copies
      set copy [odb::dbInst_create $::block $master $name]
      set copy_net [odb::dbNet_create $::block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm X] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}$centre
      $copy setPlacementStatus PLACED
      incr copies
    }
    # The copies load the parent net, which delays the leaf's siblings too: with r13's routed
    # database the copies on the parent of a leaf under the transmit builder's clock gate put that
    # gate's other registers at 3.558 ns in the session's estimate, over the 3.5 ns insertion limit.
    # A parent driver smaller than sg13g2_buf_16 is therefore upsized to it.
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
        if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$parent_driver getMaster] getName]] && ![$parent_driver isDoNotTouch]} {
          replace_cell [$parent_driver getName] sg13g2_buf_16
          incr ::clock_parents_upsized
        }
      }
    }
    # The leaf's own wires still reach the registers that moved to the copies, and none of the
    # leaf's cells changed, so the route would keep them.
    if {[set wire [$db_net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr split
  }
  puts "ECO: [dict size $leaves] clock nets with a clock pin over 180 ps at slow, $split split with $copies copies of their leaf buffer, $::clock_parents_upsized parent drivers upsized, $kept left to upsizing"
}
set ::clock_copies 0
set ::clock_parents_upsized 0

# PAD INPUTS
# An output pad's delay grows with the edge at its c2p and c2p_en pins, by about 1 ns for each
# nanosecond of input slew at the 10 pF board load, so a register or a small buffer driving a long
# wire to the pad costs the output budget twice. Every such driver is upsized, or given a strong
# buffer beside the pad, wherever the edge at the pad pin is slower than 0.3 ns at the slow corner.
proc strengthen_pad_inputs {} {
  set strengthened 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach pin_name {c2p c2p_en} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      if {[get_property $pin slew_max] <= 0.3} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isPad]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master -> kind size]} {
        replace_cell [$driver getName] sg13g2_${kind}_8
      } else {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_pad
      }
      incr strengthened
    }
  }
  puts "ECO: $strengthened pad input drivers strengthened"
}

# HOLD CELLS ON SETUP MISSES
# A hold cell that an earlier session put on a path which now misses setup is taken out before
# setup is repaired, and the hold repair that follows puts back what hold needs where setup has room.
# In r29 the global-route stage's hold repair had put two to four sg13g2_dlygate4sd3_1 cells on
# every bit of the context status read (ctx_rdata), at the end that the long select paths share
# with the short data paths, and those paths missed setup by up to 1.46 ns at global route: the
# registers of ctx_rdata take their clock through a far trunk whose wire delay barely shrinks at
# the fast corner, so they are 0.72 ns later than the registers they read at fast and 0.34 ns at
# slow, and hold cells sized at fast cost 2.7 ns at slow. On r29's global-route database, taking
# out the 182 hold cells on paths with negative setup slack and repairing hold again left setup at
# -0.25 ns before any setup repair, with hold met at +0.05 ns. Only cells named hold* go, as named
# arguments: remove_buffers with no argument would strip every buffer, the clock tree's too.
proc remove_hold_cells_on_setup_misses {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < 0} {
          lappend names $name
        }
      }
    }
  }
  puts "ECO: [llength $names] hold cells on paths that miss setup taken out"
  # The net that is left where a cell went out keeps its wires, which do not reach the loads that
  # it takes over, and only nets without wires are routed again: its wires go too.
  set nets {}
  foreach name $names {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  set unwired 0
  set gone {}
  foreach name [lsort -unique $nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      lappend gone $name
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO: $unwired nets left by them to route again, [llength $gone] nets gone"
  # Later sessions read the same extraction, which still names these cells and nets: the stage's
  # guard against a SPEF that does not fit the database passes the timer's warnings on these
  # names (one line each, as the warnings put them) and no other.
  set list [open $::report_dir/${::stage}_hold_cells_removed.txt w]
  # A removed cell is named twice in the warnings: as an instance, and as a net where the
  # extraction's name map gives its pins.
  foreach name $names {
    puts $list "instance $name:"
    puts $list "net $name not found"
  }
  foreach name $gone {
    puts $list "net $name not found"
  }
  close $list
}

# CLOCK ROOTS
set_dont_touch [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell u_clk.u_fall_*}]

# REPAIR
# Each mode is repaired in a session of its own, because constraints read later add to those read
# before. Functional mode gets slew, setup and hold, and the test modes hold only. A last functional
# session repairs setup again, since the test modes' hold buffers also sit on functional paths. Fill
# comes out first so that the buffers find room.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Hold cells on setup misses go in the functional sessions before the repair, and before the
# incremental global route starts: removed inside it, a buffer whose nets the router holds stops
# the session (GRT-0703 in r29's first eco_func).
if {$mode eq "func" && ![string match eco_last_* $stage]} {
  remove_hold_cells_on_setup_misses
}
remove_fillers
global_route -start_incremental
if {[string match eco_last_* $stage]} {
  # LAST VIOLATIONS
  # The last ECO repairs hold in its mode on the extracted ECO route, with a small margin, and may
  # not break setup. In r14 one scan hop missed hold by 0.018 ns at fast in every mode, behind a
  # copied clock leaf buffer whose input wire, new in the ECO, the estimates had not seen (0.119 ns
  # at fast); the sessions before the ECO route had read it at +0.053 ns.
  # In func it first buffers what is still over a slew or capacitance limit on the extracted wires
  # (in r14 one SRAM read output at 80 fF against 64 fF, whose load the last setup repair had
  # upsized after the electrical repair), and repairs setup on the paths that this slows.
  if {$mode eq "func"} {
    buffer_electrical_violators 0 0 0
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5
  }
  repair_timing -hold -hold_margin 0.03
} elseif {$stage eq "eco_setup"} {
  # The test modes' hold cells drive some of the nets anew, so slew and capacitance are repaired
  # again first: after r12's ECO the estimates still put an SRAM address input at 0.73 ns against
  # its 0.60 ns, and five SRAM read outputs that the hold cells load over their 64 fF.
  buffer_electrical_violators 1 3.0
  # The last setup session's margin covers the change from these estimates to the routed wires:
  # in r12 this session estimated +0.050 ns at 0.05 ns of margin and sign-off read -0.137 ns on a
  # path through a string of sg13g2_buf_1 placement repeaters and three of the test modes' hold
  # cells, so the estimate was 0.19 ns short.
  # Setup is repaired with the nets that the ECO route lays anew at twice their half perimeter, and
  # hold with 1.3 times it, since a longer wire is pessimistic for setup and optimistic for hold. In
  # r13 such nets came out of the ECO route at a median of 1.14 times the half perimeter's
  # capacitance and 2.6 times at the 90th percentile, with the longest detours round the queue SRAMs.
  load_unwired_nets 2.0
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_passes 20
  load_unwired_nets 1.3
  repair_timing -hold -hold_margin 0.05
} elseif {$mode eq "func"} {
  strengthen_pad_inputs
  split_spread_clock_leaves
  buffer_electrical_violators
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 0.05
} else {
  # Nets that toggle only in the test modes are held constant in func, so the functional sessions
  # never judge them: in r13 two inverters driving scan input data read 344 and 347 fF at slow in
  # shift and capture. Their drivers are taken here; the clock pins are left to func.
  buffer_electrical_violators 0
  # The test modes' margin covers the change from these parasitics to the routed ones, which took
  # 0.07 ns from one capture endpoint in run r07.
  # Capture may not trade its setup for hold. In r29 this session took capture setup at slow from
  # +0.276 to -0.287 ns: a hold cell for sin0_held_reg went on sin0_ready_out_reg's output ahead of
  # the pad branch, and the output sin0_ready missed its 8 ns budget by 0.272 ns at sign-off.
  if {$mode eq "capture"} {
    repair_timing -hold -hold_margin 0.10
  } else {
    repair_timing -hold -hold_margin 0.10 -allow_setup_violations
  }
}

# LEGALIZE NEW CELLS
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose cells are new, resized or moved loses its detailed wires, so that the router takes it
# again. Other nets keep theirs.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name]
      && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion
report_corners "after ECO, global route"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $report_dir/${stage}_setup_paths.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
set report [open $report_dir/${stage}_electrical.txt]
puts "ECO: [regexp -all {VIOLATED} [read $report]] pins over a slew or capacitance limit after repair, on extracted wires and estimates of the new ones"
close $report

save_stage $stage
