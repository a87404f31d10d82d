set work_dir $::env(CHECK_WORK)
file mkdir $work_dir
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CUT COUNTS
# The solver joins each group of cuts that share a pair of grid nodes into one resistor of the cut
# resistance divided by the cuts. With one ohm on every cut layer, each via resistor of the netlist
# is one over its cuts.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    $layer setResistance 1.0
  }
}

# The netlist writer needs a solved grid, so every instance draws a token nanowatt.
foreach inst [$block getInsts] {
  psm::set_inst_power $inst [sta::cmd_scene] 1e-9
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  file delete $work_dir/$net_name.grid.sp
  analyze_power_grid -net $net_name
  write_pg_spice -net $net_name $work_dir/$net_name.grid.sp
}
