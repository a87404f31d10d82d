source [file join [file dirname [info script]] arrival_table.tcl]

lassign $argv folder step_min span_max
set faults {}
set smallest inf
set widest -inf
set spans {}

puts [format "%-5s %-5s %6s %9s %9s %9s" corner group sinks "min (ns)" "max (ns)" "step (ns)"]
foreach corner {slow typ fast} {
  lassign [read_arrivals $folder/shift_$corner.txt] parasitics rows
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
        lappend faults "group $group at $corner: $unclocked $domain sinks without a clock arrival"
      }
      if {$min ne "-"} {
        set low($group) [expr {min($low($group), $min)}]
        set high($group) [expr {max($high($group), $max)}]
      }
    }
    if {$sinks($group) == 0 || $low($group) == inf} {
      lappend faults "group $group at $corner: no clocked sink"
    }
  }
  for {set group 0} {$group < 4} {incr group} {
    set step -
    set next [expr {$group + 1}]
    if {$group < 3 && $low($next) != inf && $high($group) != -inf} {
      set gap [expr {$low($next) - $high($group)}]
      set step [format %.3f $gap]
      if {$gap < $smallest} {
        set smallest $gap
      }
      if {$gap < $step_min} {
        lappend faults [format "group %d starts %.3f ns after group %d ends at %s, under %.3f ns" $next $gap $group $corner $step_min]
      }
    }
    puts [format "%-5s %-5d %6d %9.3f %9.3f %9s" $corner $group $sinks($group) $low($group) $high($group) $step]
  }

  # Shift repeats every 20 ns, so group 0 of the next cycle follows group 3 and the whole span
  # must leave a full step before the next period.
  if {$high(3) != -inf && $low(0) != inf} {
    set span [expr {$high(3) - $low(0)}]
    lappend spans [format "%s %.3f" $corner $span]
    set widest [expr {max($widest, $span)}]
    if {$span > $span_max} {
      lappend faults [format "span from group 0 to group 3 at %s is %.3f ns, over %.3f ns" $corner $span $span_max]
    }
  }
  foreach row $rows {
    lassign $row domain group count unclocked min max earliest latest
    if {$domain eq "other" && $count} {
      lappend faults "$count clock pins at $corner hang on no group root[expr {$latest ne "-" ? ", such as $latest" : ""}]"
    }
  }
  puts "$corner parasitics: $parasitics"
}
puts "span from the first group 0 edge to the last group 3 edge, ns: [join $spans {, }]"
puts [format "widest span %.3f ns, limit %.3f ns" $widest $span_max]
puts [format "smallest step %.3f ns, limit %.3f ns, arrivals without the 5%% derate" $smallest $step_min]
foreach fault $faults {
  puts $fault
}
puts [format "%s stagger_step %.3f ns" [expr {[llength $faults] ? "FAIL" : "PASS"}] $smallest]
