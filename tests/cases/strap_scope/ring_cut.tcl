# A copy of the final database without the first TopMetal2 ring leg of VDD.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set cut 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {!$cut && ![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire getWireShapeType] eq "RING"} {
      odb::dbSBox_destroy $wire
      set cut 1
    }
  }
}
if {!$cut} {
  error "no TopMetal2 ring leg of VDD found"
}
write_db $::env(CASE_ODB)
