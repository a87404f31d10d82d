read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CLOCK NET ON TOPMETAL1
# A 100 um TopMetal1 segment is appended to the net of the core clock root of group 0, starting
# over the root cell.
set root [$block findInst u_clk.u_root_core_0.u_cell]
set clock_net [[$root findITerm X] getNet]
set wire [$clock_net getWire]
set box [$root getBBox]
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 100000}] $y
$encoder end
puts "TopMetal1 wire on [$clock_net getName]"

# PORT NET ON TOPMETAL2 BEYOND ITS PADS
# A special wire runs from the phy_lreq bond pad 400 um towards the core, past its pad cell.
set port_net [$block findNet phy_lreq]
set bond [[lindex [$port_net getBTerms] 0] getBBox]
set x [expr {([$bond xMin] + [$bond xMax]) / 2}]
set y [expr {([$bond yMin] + [$bond yMax]) / 2}]
set swire [odb::dbSWire_create $port_net ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {$x - 5000}] [expr {$y - 400000}] [expr {$x + 5000}] $y STRIPE
puts "TopMetal2 wire on [$port_net getName]"

write_db $::env(CASE_ODB)
