source checks/layout/common.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set spef $::env(REPORT_SPEF)
set out $::env(REPORT_OUT)

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set block [read_design $::env(REPORT_ODB)]
set ::clock_tree_built 1
if {[info exists ::env(REPORT_HIGH_NS)]} {
  set ::test_clock_high_ns $::env(REPORT_HIGH_NS)
}
read_sdc constraints/$mode.sdc
if {![file exists $spef]} {
  error "$spef not found"
}
read_spef $spef

set report [open $out.new w]
# The timer gives the waveform in seconds.
set waveform [[lindex [get_clocks core_clk] 0] waveform]
puts $report [format "mode %s, corner %s, core_clk high %.3f ns of %.3f ns, parasitics %s, with the SDC's derate" \
  $mode $corner [expr {([lindex $waveform 1] - [lindex $waveform 0]) * 1e9}] \
  [expr {[get_property [get_clocks core_clk] period]}] [file tail $spef]]
puts $report ""
close $report

# WORST PATHS
report_checks -path_delay max -format end -group_path_count 3 -digits 3 >> $out.new
report_checks -path_delay min -format end -group_path_count 3 -digits 3 >> $out.new
report_checks -path_delay max -digits 3 >> $out.new
report_checks -path_delay min -digits 3 >> $out.new
report_checks -path_delay min -path_group asynchronous -digits 3 >> $out.new
report_checks -path_delay max -to [all_outputs] -digits 3 >> $out.new
report_checks -path_delay min -to [all_outputs] -digits 3 >> $out.new

# PORT BUDGETS
# An input's budget is its arrival at the pad and an output's is its required time there, both
# on the worst path. The timer fills in no required time on path points, so an output's is
# found from its arrival and slack.
proc port_row {report port direction} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set cells [list [get_full_name $port] $direction]
  foreach delay {max min} {
    set ends [find_timing_paths $option $port -path_delay $delay]
    if {![llength $ends]} {
      lappend cells - - -
      continue
    }
    set end [lindex $ends 0]
    set clock [get_property $end startpoint_clock]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_full_name $clock]}]
    set points [get_property $end points]
    set slack [get_property $end slack]
    if {$direction eq "in"} {
      set budget [get_property [lindex $points 0] arrival]
    } elseif {$delay eq "max"} {
      set budget [expr {[get_property [lindex $points end] arrival] + $slack}]
    } else {
      set budget [expr {[get_property [lindex $points end] arrival] - $slack}]
    }
    lappend cells $clock_name [format %.3f $budget] [format %.3f $slack]
  }
  puts $report [format "%-16s %-3s  %-8s %8s %8s  %-8s %8s %8s" {*}$cells]
}

set report [open $out.new a]
puts $report "\nPort budgets, arrival at an input pad and required time at an output pad (ns)"
puts $report [format "%-16s %-3s  %-8s %8s %8s  %-8s %8s %8s" port dir clock max slack clock min slack]
set ports [lmap port [get_ports *] {list [get_full_name $port] $port}]
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry name port
  if {$name in {VDD VSS IOVDD IOVSS}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction in {input bidirect}} {
    port_row $report $port in
  }
  if {$direction in {output bidirect tristate}} {
    port_row $report $port out
  }
}

# CLOCK INSERTION AND SKEW
# Arrivals at the clock pins are taken without the derate, as the insertion cap is stated.
unset_timing_derate
puts $report "\nClock insertion by domain and group, without derate (ns)"
puts $report [format "%-6s %-5s %6s %8s %8s %8s" domain group sinks earliest latest skew]
set roots [clock_roots $block]
foreach domain {core sys spi} {
  for {set group 0} {$group < 4} {incr group} {
    set sinks {}
    foreach root [dict get $roots "$domain $group"] {
      lappend sinks {*}[clock_sinks [[$root findITerm X] getNet]]
    }
    set early {}
    set late {}
    foreach iterm $sinks {
      set pin [sta::find_pin [pin_name $iterm]]
      set low [get_property $pin arrival_min_rise]
      set high [get_property $pin arrival_max_rise]
      if {[string is double -strict $low] && [string is double -strict $high] && abs($high) < 1e6} {
        lappend early $low
        lappend late $high
      }
    }
    if {![llength $late]} {
      puts $report [format "%-6s %-5s %6d %8s %8s %8s" $domain $group [llength $sinks] - - -]
      continue
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    puts $report [format "%-6s %-5s %6d %8.3f %8.3f %8.3f" $domain $group [llength $sinks] \
      $earliest $latest [expr {$latest - $earliest}]]
  }
}
close $report
file rename -force $out.new $out
