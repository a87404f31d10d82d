set work_dir $::env(CHECK_WORK)
file mkdir $work_dir

# TYPICAL CORNER
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${master}_typ_1p20V_25C.lib
}
read_db $::env(FINAL_ODB)

# SHIFT MODE
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# PARASITICS
set spef_file $::env(FINAL_SPEF)
if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF"
}

# ACTIVITY
set vcd_file $::env(SHIFT_VCD)
set scope $::env(SHIFT_VCD_SCOPE)
set annotated_share 0.0
if {[file exists $vcd_file]} {
  read_vcd -scope $scope $vcd_file
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  foreach {source count} $annotation {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  # A scope that misses the design annotates almost nothing and leaves the default activity.
  set annotated_share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  set activity [format "simulation (%s, scope %s), %d of %d pins annotated" [file tail $vcd_file] $scope \
    $annotated [expr {$annotated + $unannotated}]]
} else {
  # Without the simulation, every net outside the clock network toggles in half of the shift cycles.
  # The timer's own propagation adds up densities through the CRC trees to hundreds of toggles a
  # cycle, so it is not used. This gives an estimate, never a pass.
  set_power_activity -input -activity 0.5 -duty 0.5
  set data_pins {}
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[lindex [get_property $pin activity] 2] ne "clock"} {
      lappend data_pins $pin
    }
  }
  set_power_activity -pins $data_pins -activity 0.5 -duty 0.5
  set activity "estimate, 0.5 toggles per cycle on every data net (no shift simulation)"
}

# INSTANCE POWER
# Liberty gives a pad one figure for its core and I/O supplies together, so the pads' own current
# is left out of the core grid.
report_power
set core_w 0.0
set pad_w 0.0
set stream [open $work_dir/instance_power.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set timed [sta::find_instance $name]
  if {$timed eq "NULL"} {
    continue
  }
  set watts [lindex [sta::instance_power $timed [sta::cmd_scene]] 3]
  if {[[$inst getMaster] isPad]} {
    set pad_w [expr {$pad_w + $watts}]
  } elseif {$watts > 0.0} {
    set core_w [expr {$core_w + $watts}]
    puts $stream "$name\t$watts"
  }
}
close $stream

set stream [open $work_dir/shift_power.txt w]
puts $stream [list activity $activity parasitics $parasitics annotated_share $annotated_share \
  core_w $core_w pad_w $pad_w]
close $stream
