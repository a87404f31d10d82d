# CUT RESISTANCE
# The flow's set_layer_rc rewrites the cut layers' resistance in the database, so the values that
# the technology LEF states are put back before extraction.
proc restore_cut_resistance {} {
  set layer ""
  set cut 0
  set lef [open $::tech_lef]
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s+TYPE CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  close $lef
}

# CORNER SCALING
# The kit's extraction rules are nominal. The slow and fast corners scale the capacitance by 1.12
# and 0.88, the spread of the kit's extraction corners.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# CORNER FILES
# One extraction gives every corner, as the nominal file with its capacitance unit scaled. The
# extraction drops the router's patches from the database in memory, so it comes after write_db.
proc write_corner_spefs {directory corners} {
  restore_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  file mkdir $directory
  set nominal $directory/${::top}_nominal.spef
  write_spef $nominal
  foreach corner $corners {
    set unit "*C_UNIT [dict get $::capacitance_scale $corner] PF"
    set file $directory/${::top}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/$unit/" $nominal > $file
    if {[catch {exec grep -c -F -x $unit $file} count] || $count != 1} {
      error "the capacitance unit of $file was not scaled"
    }
  }
  file delete $nominal
}
