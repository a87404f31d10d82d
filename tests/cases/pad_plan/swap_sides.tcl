read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# SWAP A NORTH AND A SOUTH PAD
# The phy_lreq pad and bond pad change places with those of sout0_start, and the north I/O ground
# pad is removed along with its bond pad.
set pairs {
  u_pads.u_pad_phy_lreq.u_cell u_pads.u_pad_sout0_start.u_cell
  IO_BOND_u_pads.u_pad_phy_lreq.u_cell IO_BOND_u_pads.u_pad_sout0_start.u_cell
}
foreach {first second} $pairs {
  set a [$block findInst $first]
  set b [$block findInst $second]
  $a setPlacementStatus PLACED
  $b setPlacementStatus PLACED
  set a_origin [$a getOrigin]
  set a_orient [$a getOrient]
  $a setOrient [$b getOrient]
  $a setOrigin {*}[$b getOrigin]
  $b setOrient $a_orient
  $b setOrigin {*}$a_origin
}
foreach name {u_pads.u_pad_iovss_north.u_cell IO_BOND_u_pads.u_pad_iovss_north.u_cell} {
  odb::dbInst_destroy [$block findInst $name]
}

write_db $::env(CASE_ODB)
