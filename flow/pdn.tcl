source flow/setup.tcl

read_kit_libs
read_db [stage_db scan]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines wider than 5 um need 5 um to any neighbour that runs beside them for over 50 um,
# so the ring pair is spaced 6 um apart and the straps of the two nets sit half a pitch apart.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {20.0 20.0} -spacings {6.0 6.0} \
  -core_offsets {10.0 10.0}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 90.0 -spacing 39.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 90.0 -spacing 39.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross them and join the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# PAD STRAPS
# Every core supply pad gets its own strap to its ring on TopMetal1 and TopMetal2, drawn in two fingers
# so that no TopMetal shape outside the pads needs a slit (flow/pad_straps.tcl, doc/straps.rst).
source flow/pad_straps.tcl
if {[info exists ::env(STRAPS_CASE)] && $::env(STRAPS_CASE) ne ""} {
  source $::env(STRAPS_CASE)
}
set straps [pad_straps::draw [ord::get_db_block] $tech_lef]

save_stage pdn
