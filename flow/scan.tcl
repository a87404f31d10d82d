source flow/setup.tcl

read_kit_libs
read_db [stage_db macros]

# SCAN FLOP SWAP
# On this kit scan_replace fails once the power grid exists, so the swap runs before the grid.
scan_replace

# SCAN ENABLE
set block [ord::get_db_block]
set enable_net [[[$block findInst u_pads.u_pad_scan_en.u_cell] findITerm p2c] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  [$inst findITerm SCE] connect $enable_net
  incr scan_flops
}
puts "scan flops: $scan_flops"

# CLOCK GATE TEST ENABLES
# Synthesis tied the test enable of its clock gates low. Each one now takes scan_en, so that every
# gate is open while the chains shift, and the tie cells left without a load are removed.
set clock_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set tie_net [$test_pin getNet]
  $test_pin connect $enable_net
  incr clock_gates
  if {$tie_net eq "NULL" || $tie_net eq $enable_net} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie_net
  }
}
puts "clock gates: $clock_gates"

# SCAN PORT REGISTERS
# Chain 2g enters on sin1_data[g] and chain 2g+1 on sin0_data[g]. Each scan input register takes its
# scan input from its own D, the pad gated by test_mode, so that functional mode has no path from the
# stream pads into the core clock. Until the chains are stitched each output register takes
# the input register's Q, which keeps the RTL's loop-back in shift.
set port_flops 0
foreach chain {0 1 2 3 4 5 6 7} {
  # The database keeps the netlist's escaped brackets in register names.
  set input_flop [$block findInst "u_pads.scan_in_q\\\[$chain\\\]_reg"]
  set output_flop [$block findInst "u_pads.scan_out_q\\\[$chain\\\]_reg"]
  if {$input_flop eq "NULL" || $output_flop eq "NULL"} {
    error "scan port registers of chain $chain not found"
  }
  [$input_flop findITerm SCD] connect [[$input_flop findITerm D] getNet]
  [$output_flop findITerm SCD] connect [[$input_flop findITerm Q] getNet]
  incr port_flops
}
if {$port_flops != 8} {
  error "found $port_flops scan input and output register pairs, expected 8"
}

save_stage scan
