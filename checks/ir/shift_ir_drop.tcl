# LIMIT
set limit_mv 24.0                       ;# 2% of the typical supply, per rail
set power_factor 1.25
set supply_volts 1.20
set rail_pads {VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}}
set pad_pattern *

# A bad input for this check may override the settings above.
if {$::env(SHIFT_IR_CASE) ne ""} {
  source $::env(SHIFT_IR_CASE)
}

set report_file $::env(CHECK_REPORT)
set work_dir $::env(CHECK_WORK)

# No Liberty is read, so that every instance draws exactly the power of the shift run and the
# solver adds none of its own.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GRID RESISTANCES
# The flow's wire estimate rewrites the layer resistances that the database keeps, so the grid
# takes the kit's own again from the technology LEF.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stream [open $platform_dir/lef/sg13g2_tech.lef]
set layer_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit ohms]} {
    [$tech findLayer $layer_name] setResistance $ohms
  }
}
close $stream

# SHIFT POWER
set stream [open $work_dir/shift_power.txt]
set shift [read $stream]
close $stream
# The solver leaves out an instance whose supply pins are on no net, so such an instance fails the
# check instead of drawing nothing.
set loose {}
set loose_w 0.0
set stream [open $work_dir/instance_power.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set supplies [[$iterm getNet] getName] 1
    }
  }
  if {![dict exists $supplies VDD] || ![dict exists $supplies VSS]} {
    lappend loose $name
    set loose_w [expr {$loose_w + $watts}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$power_factor * $watts}]
}
close $stream

# FEED POINTS
# Each rail is held at its supply on the core-side pins of its own supply pads, on the pin's top
# layer there. Every other pin of the net stops being a source, so the bond pads of the database
# feed nothing and the pad ring carries the current to the grid.
set die [$block getDieArea]
set feed_names {}
dict for {net_name pad} $rail_pads {
  lassign $pad master_name pin_name
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set feed [odb::dbBPin_create $port]
  dict set feed_names $net_name {}

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![string match $pad_pattern [$inst getName]]} {
      continue
    }
    set pad_box [$inst getBBox]
    set pad_depth [expr {min([$pad_box xMin] - [$die xMin], [$die xMax] - [$pad_box xMax],
                             [$pad_box yMin] - [$die yMin], [$die yMax] - [$pad_box yMax])}]
    set pad_depth [expr {$pad_depth + min([$pad_box getDX], [$pad_box getDY]) / 2}]
    set core_side {}
    set top_level 0
    foreach shape [[$inst findITerm $pin_name] getGeometries] {
      lassign $shape layer box
      set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set depth [expr {min($middle_x - [$die xMin], [$die xMax] - $middle_x,
                           $middle_y - [$die yMin], [$die yMax] - $middle_y)}]
      if {$depth <= $pad_depth} {
        continue
      }
      set level [$layer getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set core_side {}
      }
      if {$level == $top_level} {
        lappend core_side [list $layer $box]
      }
    }
    if {![llength $core_side]} {
      error "no core-side $pin_name pin on [$inst getName]"
    }
    foreach shape $core_side {
      lassign $shape layer box
      odb::dbBox_create $feed $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict lappend feed_names $net_name [$inst getName]
  }
  if {![llength [dict get $feed_names $net_name]]} {
    error "no $master_name pad matches $pad_pattern"
  }
  $feed setPlacementStatus FIRM
}

# STATIC DROP
# Every instance draws its shift power times power_factor. The solve is linear in the load currents, so
# the drop at the shift power itself is the drop found divided by that factor. The current of every
# grid segment goes to NET.current.csv for the current density check.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
dict for {net_name rail} {VDD 1 VSS 0} {
  set voltage_file $work_dir/$net_name.voltage.csv
  file delete $work_dir/$net_name.current.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $work_dir/$net_name.current.csv
  set rail_volts [expr {$rail * $supply_volts}]
  set worst 0.0
  set worst_at "none"
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} {
      continue
    }
    set drop [expr {abs($volts - $rail_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "[string map {\\ {}} $inst_name] ($x, $y)"
    }
  }
  close $stream
  dict set results $net_name [list [expr {1e3 * $worst}] $worst_at]
}

# REPORT
set worst_mv 0.0
set lines {}
lappend lines "Static IR drop in shift at the typical corner (1.20 V, 25 C)"
lappend lines "activity    [dict get $shift activity]"
lappend lines "parasitics  [dict get $shift parasitics]"
lappend lines [format "power       %.2f mW in cells and SRAMs, solved at %.2f times (pads' own %.2f mW left out)" \
  [expr {1e3 * [dict get $shift core_w]}] $power_factor [expr {1e3 * [dict get $shift pad_w]}]]
dict for {net_name names} $feed_names {
  lappend lines "feed $net_name    [join $names {, }]"
}
lappend lines [format "%-5s %12s %12s %9s %7s  %s" rail "1.00x (mV)" [format "%.2fx (mV)" $power_factor] "limit" "result" "worst at"]
dict for {net_name result} $results {
  lassign $result drop_mv worst_at
  set worst_mv [expr {max($worst_mv, $drop_mv)}]
  lappend lines [format "%-5s %12.2f %12.2f %9.1f %7s  %s" $net_name [expr {$drop_mv / $power_factor}] $drop_mv \
    $limit_mv [expr {$drop_mv <= $limit_mv ? "within" : "over"}] $worst_at]
}
set verdict FAIL
if {[llength $loose]} {
  lappend lines [format "%d instances drawing %.2f mW have a supply pin on no net, %s among them" \
    [llength $loose] [expr {1e3 * $loose_w}] [string map {\\ {}} [lindex $loose 0]]]
}
if {![file exists $::env(SHIFT_VCD)]} {
  lappend lines "no shift simulation at $::env(SHIFT_VCD), so the figure is an estimate"
} elseif {[dict get $shift annotated_share] < 0.95} {
  lappend lines "the simulation annotates under 95% of the pins"
} elseif {$worst_mv <= $limit_mv && ![llength $loose]} {
  set verdict PASS
}
lappend lines [format "%s shift_ir_drop %.2f mV" $verdict $worst_mv]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
