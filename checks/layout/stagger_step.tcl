source [file join [file dirname [info script]] arrival_table.tcl]

# Each corner has a table at the nominal high phase (shift_CORNER.txt) and one at each end of the
# window (shift_CORNER_short.txt, shift_CORNER_long.txt).
lassign $argv folder step_min span_max nominal_ns short_ns long_ns
set phases [list nominal $nominal_ns short $short_ns long $long_ns]
set faults {}
set smallest inf
set smallest_at -
set widest -inf
set widest_at -
set spans {}
set windows {}

proc table_file {folder corner phase} {
  return [expr {$phase eq "nominal" ? "$folder/shift_$corner.txt" : "$folder/shift_${corner}_$phase.txt"}]
}

puts [format "%-5s %-7s %7s %-5s %6s %9s %9s %9s" corner phase "high" group sinks "min (ns)" "max (ns)" "step (ns)"]
foreach corner {slow typ fast} {
  foreach {phase phase_ns} $phases {
    lassign [read_arrivals [table_file $folder $corner $phase]] parasitics rows high_ns
    if {$high_ns eq "-" || abs($high_ns - $phase_ns) > 0.0005} {
      lappend faults "the $phase table at $corner has a high phase of $high_ns ns, not $phase_ns ns"
    }

    # GROUP EDGES
    for {set group 0} {$group < 4} {incr group} {
      set sinks($group) 0
      set low($group) inf
      set high($group) -inf
      foreach row $rows {
        lassign $row domain row_group count unclocked min max
        if {$row_group != $group} {
          continue
        }
        incr sinks($group) $count
        if {$unclocked} {
          lappend faults "group $group at $corner, $phase: $unclocked $domain sinks without a clock arrival"
        }
        if {$min ne "-"} {
          set low($group) [expr {min($low($group), $min)}]
          set high($group) [expr {max($high($group), $max)}]
        }
      }
      if {$sinks($group) == 0 || $low($group) == inf} {
        lappend faults "group $group at $corner, $phase: no clocked sink"
      }
    }

    # STEPS
    for {set group 0} {$group < 4} {incr group} {
      set step -
      set next [expr {$group + 1}]
      if {$group < 3 && $low($next) != inf && $high($group) != -inf} {
        set gap [expr {$low($next) - $high($group)}]
        set step [format %.3f $gap]
        if {$gap < $smallest} {
          set smallest $gap
          set smallest_at "$corner, $phase"
        }
        if {$gap < $step_min} {
          lappend faults [format "group %d starts %.3f ns after group %d ends at %s, %s high phase %.3f ns, under %.3f ns" \
            $next $gap $group $corner $phase $phase_ns $step_min]
        }
      }
      puts [format "%-5s %-7s %7.3f %-5d %6d %9.3f %9.3f %9s" $corner $phase $phase_ns $group $sinks($group) \
        $low($group) $high($group) $step]
    }

    # SPAN
    # Shift repeats every 20 ns, so group 0 of the next cycle follows group 3 and the whole span
    # must leave a full step before the next period.
    if {$high(3) != -inf && $low(0) != inf} {
      set span [expr {$high(3) - $low(0)}]
      lappend spans [format "%s %s %.3f" $corner $phase $span]
      if {$span > $widest} {
        set widest $span
        set widest_at "$corner, $phase"
      }
      if {$span > $span_max} {
        lappend faults [format "span from group 0 to group 3 at %s, %s high phase %.3f ns, is %.3f ns, over %.3f ns" \
          $corner $phase $phase_ns $span $span_max]
      }
    }
    foreach row $rows {
      lassign $row domain group count unclocked min max earliest latest
      if {$domain eq "other" && $count} {
        lappend faults "$count clock pins at $corner, $phase hang on no group root[expr {$latest ne "-" ? ", such as $latest" : ""}]"
      }
    }

    # WINDOW
    # Groups 2 and 3 are timed from the falling edge, so on the nominal table the step into group 2
    # and the span give the high phases that the layout allows. The judgement above uses the tables.
    if {$phase eq "nominal" && $low(2) != inf && $high(1) != -inf && $high(3) != -inf && $low(0) != inf} {
      set shortest [expr {$phase_ns - ($low(2) - $high(1) - $step_min)}]
      set longest [expr {$phase_ns + ($span_max - ($high(3) - $low(0)))}]
      lappend windows [format "%s %.3f to %.3f ns" $corner $shortest $longest]
    }
  }
  puts "$corner parasitics: $parasitics"
}
puts "span from the first group 0 edge to the last group 3 edge, ns: [join $spans {, }]"
puts "high phase that the layout allows, from the nominal tables: [join $windows {, }]"
puts [format "high phase judged: %.3f ns nominal, window %.3f to %.3f ns" $nominal_ns $short_ns $long_ns]
puts [format "widest span %.3f ns at %s, limit %.3f ns" $widest $widest_at $span_max]
puts [format "smallest step %.3f ns at %s, limit %.3f ns, arrivals without the 5%% derate" $smallest $smallest_at $step_min]
foreach fault $faults {
  puts $fault
}
puts [format "%s stagger_step %.3f ns" [expr {[llength $faults] ? "FAIL" : "PASS"}] $smallest]
