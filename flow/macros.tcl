source flow/setup.tcl

read_kit_libs
read_db [stage_db pads]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# FIND THE SRAMS
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
if {[dict size $srams] != 12} {
  error "expected 12 SRAMs, found [dict size $srams]: [dict keys $srams]"
}

proc macro_size {name} {
  set master [[dict get $::srams $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put_macro {name x y orientation} {
  if {![dict exists $::srams $name]} {
    error "SRAM $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [dict get $::srams $name] setPlacementStatus FIRM
}

# CORNER STACKS
# Transmit banks sit in the north corners with pins facing south, receive banks in the south corners
# mirrored so that their pins face north. Each stack keeps a channel between the two banks.
lassign [macro_size u_itx.u_bank0.u_macro] bank_width bank_height
set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set north_upper [expr {$core_top - $bank_height}]
set north_lower [expr {$north_upper - $channel_min - $bank_height}]
set south_lower $core_bottom
set south_upper [expr {$core_bottom + $bank_height + $channel_min}]

put_macro u_itx.u_bank0.u_macro $west_x $north_upper R0
put_macro u_itx.u_bank1.u_macro $west_x $north_lower R0
put_macro u_itx.u_bank2.u_macro $east_x $north_upper R0
put_macro u_itx.u_bank3.u_macro $east_x $north_lower R0
put_macro u_irx.u_bank0.u_macro $west_x $south_lower MX
put_macro u_irx.u_bank1.u_macro $west_x $south_upper MX
put_macro u_irx.u_bank2.u_macro $east_x $south_lower MX
put_macro u_irx.u_bank3.u_macro $east_x $south_upper MX

# QUEUE BLOCK
# Two by two in the east middle, backs together, upper row facing up and lower row facing down.
lassign [macro_size u_aq.u_txreq.u_macro] queue_width queue_height
set back_gap [expr {2 * $macro_halo}]
set queue_right $east_x
set queue_left [expr {$queue_right - $channel_min - $queue_width}]
set queue_upper [expr {$core_middle + $back_gap / 2.0}]
set queue_lower [expr {$core_middle - $back_gap / 2.0 - $queue_height}]

# The left column must stay on the 0.48 um pin grid of the macros.
set queue_left [expr {$core_left + 0.48 * floor(($queue_left - $core_left) / 0.48)}]
set queue_upper [expr {0.005 * round($queue_upper / 0.005)}]
set queue_lower [expr {0.005 * round($queue_lower / 0.005)}]

put_macro u_aq.u_txreq.u_macro $queue_left $queue_upper MX
put_macro u_aq.u_txrsp.u_macro $queue_right $queue_upper MX
put_macro u_aq.u_rxreq.u_macro $queue_left $queue_lower R0
put_macro u_aq.u_rxrsp.u_macro $queue_right $queue_lower R0

# HALOS AND ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The placer packs logic into the channels between SRAMs, and global routing then overflows at their
# mouths. Soft blockages keep the channels for wires and repair buffers.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

set mouth 40.0
set west_mouth [expr {$west_x + $bank_width + $mouth}]
set east_mouth [expr {$east_x - $mouth}]
set north_channel [list [expr {$north_lower + $bank_height}] $north_upper]
set south_channel [list [expr {$south_lower + $bank_height}] $south_upper]
foreach {y0 y1} [concat $north_channel $south_channel] {
  soft_blockage $west_x $y0 $west_mouth $y1
  soft_blockage $east_mouth $y0 $core_right $y1
}
soft_blockage [expr {$queue_left + $queue_width}] [expr {$queue_lower - $mouth}] \
  $queue_right [expr {$queue_upper + $queue_height + $mouth}]

save_stage macros
