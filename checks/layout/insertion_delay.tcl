source [file join [file dirname [info script]] arrival_table.tcl]

lassign $argv folder limit
set clocks {core core_clk sys sys_clk spi spi_clk}
set judged {core sys}
set faults {}
set worst 0.0

puts [format "%-8s %-5s %6s %9s %9s  %s" clock corner sinks "min (ns)" "max (ns)" "latest sink"]
foreach corner {slow typ fast} {
  lassign [read_arrivals $folder/func_$corner.txt] parasitics rows
  foreach {domain clock} $clocks {
    set sinks 0
    set low inf
    set high -inf
    set latest -
    foreach row $rows {
      lassign $row row_domain group count unclocked min max earliest last
      if {$row_domain ne $domain} {
        continue
      }
      incr sinks $count
      if {$unclocked} {
        lappend faults "$clock at $corner: $unclocked sinks without a clock arrival"
      }
      if {$min eq "-"} {
        continue
      }
      set low [expr {min($low, $min)}]
      if {$max > $high} {
        set high $max
        set latest $last
      }
    }
    if {$latest eq "-"} {
      lappend faults "$clock at $corner: no clocked sink"
      continue
    }
    puts [format "%-8s %-5s %6d %9.3f %9.3f  %s" $clock $corner $sinks $low $high $latest]
    if {$corner eq "slow" && $domain in $judged} {
      set worst [expr {max($worst, $high)}]
      if {$high > $limit} {
        lappend faults [format "%s arrives %.3f ns after its pad at %s, over %.3f ns" $clock $high $latest $limit]
      }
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
puts [format "limit %.3f ns at slow for core_clk and sys_clk, spi_clk reported only, arrivals without the 5%% derate" $limit]
foreach fault $faults {
  puts $fault
}
puts [format "%s insertion_delay %.3f ns" [expr {[llength $faults] ? "FAIL" : "PASS"}] $worst]
