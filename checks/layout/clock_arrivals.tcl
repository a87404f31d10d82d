source checks/layout/common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set block [read_design $::env(CHECK_ODB)]
set ::clock_tree_built 1
if {[info exists ::env(CHECK_HIGH_NS)]} {
  set ::test_clock_high_ns $::env(CHECK_HIGH_NS)
}
read_sdc constraints/$mode.sdc
# The timer gives the waveform in seconds.
set waveform [[lindex [get_clocks core_clk] 0] waveform]
set high_ns [expr {([lindex $waveform 1] - [lindex $waveform 0]) * 1e9}]

# Arrivals are compared without the 5% on-chip variation derate, which belongs to the timing checks
# that signoff runs on the same layout.
unset_timing_derate

# PARASITICS
# The final stage writes one SPEF per corner. Without it a routed database is extracted with the
# kit's rules at nominal RC, and an unrouted one is estimated from placement.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  set extracted [file rootname $::env(CHECK_OUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted at nominal RC"
} elseif {[info exists ::env(CHECK_GROUTE)]} {
  # Trials of the clock tree are judged at global route, with the flow's own layer settings.
  set_kit_rc
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  set_kit_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# A pin's arrival asked for before the first timing update crashes the timer, so timing is updated here.
report_worst_slack -max

# ARRIVALS BY ROOT
# Clock pins that no group root reaches are listed in a row of their own, domain other.
proc arrival_row {domain group sinks} {
  set unclocked 0
  set low inf
  set high -inf
  set earliest -
  set latest -
  foreach iterm $sinks {
    set name [pin_name $iterm]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the timer finds no pin $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      incr unclocked
      continue
    }
    if {$early < $low} {
      set low $early
      set earliest $name
    }
    if {$late > $high} {
      set high $late
      set latest $name
    }
  }
  if {$earliest eq "-"} {
    set low -
    set high -
  } else {
    set low [format %.4f $low]
    set high [format %.4f $high]
  }
  return [format "%-5s %s %6d %4d %8s %8s %s %s" $domain $group [llength $sinks] $unclocked $low $high \
    [string map {\\ {}} $earliest] [string map {\\ {}} $latest]]
}

set roots [clock_roots $block]
set table [open $::env(CHECK_OUT).tmp w]
puts $table [format "# mode %s, corner %s, high phase %.3f ns, parasitics %s" $mode $corner $high_ns $parasitics]
puts $table "# domain group sinks unclocked min max earliest latest"
set found [dict create]
foreach domain {core sys spi} {
  for {set group 0} {$group < 4} {incr group} {
    if {![dict exists $roots "$domain $group"]} {
      error "clock root u_clk.u_root_${domain}_$group not found"
    }
    set sinks {}
    foreach root [dict get $roots "$domain $group"] {
      set net [[$root findITerm X] getNet]
      if {$net ne "NULL"} {
        lappend sinks {*}[clock_sinks $net]
      }
    }
    foreach iterm $sinks {
      dict set found $iterm 1
    }
    puts $table [arrival_row $domain $group $sinks]
  }
}
set others [lmap iterm [clock_pins $block] {expr {[dict exists $found $iterm] ? [continue] : $iterm}}]
puts $table [arrival_row other - $others]
close $table
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
