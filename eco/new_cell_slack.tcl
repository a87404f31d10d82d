source checks/layout/common.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set spef $::env(REPORT_SPEF)
set out $::env(REPORT_OUT)

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_design $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {![file exists $spef]} {
  error "$spef not found"
}
read_spef $spef

# PATHS THROUGH THE NEW CELLS
set cells [get_cells u_itx.u_builder.eco_*]
if {[llength $cells] != $::env(REPORT_CELLS)} {
  error "[llength $cells] new cells found, $::env(REPORT_CELLS) expected"
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set report [open $out.new w]
foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -through $outputs -path_delay $delay]
  # In shift, scan_en selects every flop's scan input, so no timed path passes the new cells.
  if {![llength $paths]} {
    if {$mode ne "shift"} {
      error "no $check path through the new cells in $mode at $corner"
    }
    puts $report "$mode $corner $check: no timed path through the new cells"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s %s %s: worst slack %.3f ns, %s to %s" $mode $corner $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -through $outputs -digits 3 >> $out.new
report_checks -path_delay min -through $outputs -digits 3 >> $out.new
file rename -force $out.new $out
