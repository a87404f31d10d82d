source flow/setup.tcl

read_kit_libs
read_db [stage_db floorplan]

# PAD ORDER
# North and south run left to right, east and west bottom to top. The receive SRAMs fill the core edge
# beside the lowest west pads, so scan_en and test_mode, which have no port register, take those places
# and the scan inputs of sin1 sit beside the channel between the two banks.
set pad_rows {
  IO_NORTH {
    phy_lps phy_linkon iovdd_north phy_d_7 phy_d_6 phy_d_5 phy_d_4 vdd_north phy_sysclk vss_north
    phy_d_3 phy_d_2 phy_d_1 phy_d_0 phy_ctl_1 phy_ctl_0 phy_lreq iovss_north
  }
  IO_EAST {
    iovss_east spi_irq_n spi_miso spi_mosi spi_cs_n spi_sck sin0_ready sin0_start sin0_valid
    vdd_east vss_east sin0_data_0 sin0_data_1 sin0_data_2 sin0_data_3 sin0_data_4 sin0_data_5
    sin0_data_6 sin0_data_7 iovdd_east
  }
  IO_SOUTH {
    iovdd_south sout1_start sout1_valid sout1_data_7 sout1_data_6 sout1_data_5 sout1_data_4
    sout1_data_3 sout1_data_2 sout1_data_1 sout1_data_0 vdd_south vss_south sout0_data_0
    sout0_data_1 sout0_data_2 sout0_data_3 sout0_data_4 sout0_data_5 sout0_data_6 sout0_data_7
    sout0_valid sout0_start iovss_south
  }
  IO_WEST {
    scan_en test_mode sin1_data_0 sin1_data_1 sin1_data_2 sin1_data_3 rst_n vdd_west core_clk
    vss_west sin1_data_4 sin1_data_5 sin1_data_6 sin1_data_7 sin1_valid sin1_start sin1_ready
  }
}

# Every pad cell of the netlist must appear exactly once in the order above.
set block [ord::get_db_block]
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
set placed {}
dict for {row names} $pad_rows {
  foreach name $names {
    set inst_name u_pads.u_pad_$name.u_cell
    if {[$block findInst $inst_name] eq "NULL"} {
      error "pad $inst_name is not in the netlist"
    }
    lappend placed $inst_name
  }
}
set missing [lmap name $pad_cells {expr {$name in $placed ? [continue] : $name}}]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "pad order and netlist disagree: [llength $pad_cells] pad cells, unplaced $missing"
}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

dict for {row names} $pad_rows {
  place_pads -row $row [lmap name $names {string cat u_pads.u_pad_ $name .u_cell}]
}
place_corners sg13g2_Corner

# Supply pads break the kit's rules where they abut another pad, so every gap gets a filler.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed
remove_io_rows

save_stage pads
