source flow/setup.tcl
source flow/extract.tcl

set final_dir $build_dir/final
set step $::env(HANDOFF_STEP)
read_db $final_dir/$top.odb

switch $step {
  views {
    # ABSTRACT AND NETLISTS
    # The simulation netlist leaves out the cells that carry no logic, and the bond pads, which
    # have no model.
    write_abstract_lef -bloat_occupied_layers $final_dir/$top.lef
    set physical_only {}
    foreach master [[ord::get_db] getLibs] {
      foreach cell [$master getMasters] {
        set name [$cell getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_Filler* $name]
            || $name in {sg13g2_Corner bondpad_70x70}} {
          lappend physical_only $name
        }
      }
    }
    write_verilog -remove_cells $physical_only $final_dir/$top.v
    write_verilog -include_pwr_gnd $final_dir/${top}_power.v
  }

  sdc {
    # CONSTRAINTS OF ONE MODE
    set mode $::env(HANDOFF_MODE)
    foreach lib [corner_libs slow] {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $final_dir/${top}_$mode.sdc
  }

  corner {
    # LIBERTY OF ONE CORNER
    # One corner per session, because with several loaded every model takes the slow corner's
    # clock to output.
    set corner $::env(HANDOFF_CORNER)
    set typical_views {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    dict set corner_views typ $typical_views
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }

    # PARASITICS
    restore_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $final_dir/${top}_$corner.spef
    read_spef $final_dir/${top}_$corner.spef

    # TIMING MODEL
    # The board's driving cell is left out, because write_timing_model would count its delay into
    # every arc of the model.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    write_timing_model -library_name ${top}_$corner -cell_name $top $final_dir/${top}_$corner.lib
  }
}
