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
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco/${top}_$corner.spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $::mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  report_tns
}
report_corners "before ECO"

# SLEW AND CAPACITANCE
# repair_design judges a wire by its own estimate when it has no global-route parasitics, and so
# passes the nets that detour around the SRAMs. Each driver that breaks a limit on the extracted
# wires is therefore upsized, or buffered where it has no larger size. A buffer at the driver leaves
# a long wire as slow as before, so a net whose farthest load is more than 400 um away also gets a
# repeater halfway between the driver and its loads. Pads and SRAMs are left to their own limits.
# Clock pins are held to 180 ps at the slow corner here, which keeps them under the sign-off limit
# of 150 ps at the typical corner.
proc buffer_electrical_violators {} {
  set file $::report_dir/eco_electrical.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  set names {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  set clock_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 0.18} {
      lappend names [get_full_name $pin]
      incr clock_pins
    }
  }
  set drivers [dict create]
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
        dict set drivers [[$candidate getInst] getName] [list [$candidate getInst] $net]
      }
    }
  }
  set upsized 0
  set buffered 0
  set split 0
  set held 0
  dict for {name entry} $drivers {
    lassign $entry inst net
    set master [[$inst getMaster] getName]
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
  puts "ECO: [dict size $drivers] drivers over a slew or capacitance limit ($clock_pins clock pins), $upsized upsized, $buffered buffered at the driver, $split given a repeater halfway, $held left on held nets"
}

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

# CLOCK ROOTS
set_dont_touch [get_cells {u_clk.u_root_*.u_cell u_clk.u_stagger_*.u_cell}]

# REPAIR
# Each mode is repaired in a session of its own, because constraints read later add to those read
# before. Functional mode gets slew, setup and hold, and the test modes hold only. A last functional
# session repairs setup again, since the test modes' hold buffers also sit on functional paths. Fill
# comes out first so that the buffers find room.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
if {$stage eq "eco_setup"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
} elseif {$mode eq "func"} {
  strengthen_pad_inputs
  buffer_electrical_violators
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 0.05
} else {
  # The test modes' margin covers the change from these parasitics to the routed ones, which took
  # 0.07 ns from one capture endpoint in run r07.
  repair_timing -hold -hold_margin 0.10 -allow_setup_violations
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
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
set report [open $report_dir/${stage}_electrical.txt]
puts "ECO: [regexp -all {VIOLATED} [read $report]] pins over a slew or capacitance limit after repair, on extracted wires and estimates of the new ones"
close $report

save_stage $stage
