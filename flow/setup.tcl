# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
}

# LIBERTY VIEWS BY CORNER
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc corner_libs {corner} {
  lassign [dict get $::corner_views $corner] cells pads srams
  set libs [list $::platform_dir/lib/$cells.lib $::platform_dir/lib/$pads.lib]
  foreach master $::sram_masters {
    lappend libs $::sram_dir/lib/${master}_$srams.lib
  }
  return $libs
}

# DESIGN
set top piombino
set build_dir $::env(FLOW_BUILD)

# CELLS ONLY THE RTL INSTANTIATES
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set dont_use_place {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
# The die was fixed at RTL freeze for 53% utilization. The core is centred in it on the site and
# row grid.
set die_size 2930.0
set core_box {444.0 442.26 2486.4 2487.24}    ;# 2042.40 by 2044.98 um
set pad_offset 140.0                          ;# bond pad plus seal-ring offset
set signal_layers {Metal2 Metal5}
set macro_halo 20.0
set channel_min 60.0
set utilization_max 53.0

# OPENROAD SESSION
proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

proc read_kit_libs {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Clock wires are estimated at the mean resistance of the clock layers' routed mix. The kit's clock
# value (2.49 ohm/um) is above every clock layer, and r09's routed trunks ran 82% on Metal4 and
# Metal5 (about 0.65 ohm/um), so branches on trunks came up to 0.45 ns earlier routed than
# estimated. Metal3 to Metal5 average 0.95 ohm/um; the tree's own nets, which run more on Metal2 and
# Metal3, read about 1.4 ohm/um routed, which is the value taken.
proc set_kit_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -resistance 1.40E-03 -capacitance 1.44812E-04
  set_routing_layers -signal [join $::signal_layers -]
}

proc stage_db {stage} {
  return $::build_dir/$stage/$::top.odb
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db [stage_db $stage]
}
