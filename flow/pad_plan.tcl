read_db $::env(PAD_PLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

proc um {value} {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# PLAN SIDES
set port_sides {
  north {phy_*}
  east {sin0_* spi_*}
  west {sin1_* core_clk rst_n test_mode scan_en}
  south {sout0_* sout1_*}
}
set core_supply_sides {north east south west}
set io_supply_sides {north east south}

proc plan_side {port} {
  dict for {side patterns} $::port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $side
      }
    }
  }
  return none
}

# The nearest die edge to the pad cell's centre is its side.
proc pad_side {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$::die yMin]}]
  set distances [list \
    south $y north [expr {$::die_height - $y}] \
    west $x east [expr {$::die_width - $x}]]
  set side south
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

# PADS
set errors {}
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }

  # Ring pins
  foreach pin {vdd vss iovdd iovss} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getName] ne [string toupper $pin]} {
      lappend errors "[$inst getName] pin $pin is not on [string toupper $pin]"
    }
  }

  # Bond pad and signal
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL" || [[$bond findITerm pad] getNet] eq "NULL"} {
    lappend errors "[$inst getName] has no connected bond pad"
    continue
  }
  set net [[$bond findITerm pad] getNet]
  set signal [$net getName]
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [$net getSigType] {
    POWER - GROUND {
      set direction [string tolower [$net getSigType]]
      set domain [expr {$signal in {VDD VSS} ? "core" : "I/O"}]
    }
    default {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        lappend errors "$signal has [llength $bterms] ports"
        continue
      }
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [[lindex $bterms 0] getIoType]]
      if {[string match *TriOut* $master]} {
        set direction tri-state
      }
      set domain I/O
    }
  }
  lappend pads [dict create inst $inst master $master signal $signal direction $direction \
    domain $domain side [pad_side $inst] x $x y $y]
}

# AGREEMENT WITH THE PLAN
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set padded_ports {}
set supplies [dict create]
foreach pad $pads {
  set signal [dict get $pad signal]
  set side [dict get $pad side]
  if {[dict get $pad direction] in {power ground}} {
    dict lappend supplies $side $signal
    continue
  }
  lappend padded_ports $signal
  set expected [plan_side $signal]
  if {$expected ne $side} {
    lappend errors "$signal is on the $side side, the floorplan puts it $expected"
  }
}
foreach port $signal_ports {
  if {$port ni $padded_ports} {
    lappend errors "port $port has no pad"
  }
}
foreach side {north east south west} {
  set found [lsort [expr {[dict exists $supplies $side] ? [dict get $supplies $side] : {}}]]
  set expected {}
  if {$side in $io_supply_sides} {
    lappend expected IOVDD IOVSS
  }
  if {$side in $core_supply_sides} {
    lappend expected VDD VSS
  }
  if {$found ne [lsort $expected]} {
    lappend errors "$side supply pads are {$found}, the floorplan has {[lsort $expected]}"
  }
}
if {[llength $pads] != 79 || [llength $padded_ports] != 65} {
  lappend errors "[llength $pads] pads with [llength $padded_ports] signal pads, the floorplan has 79 and 65"
}
if {[llength $errors]} {
  foreach message $errors {
    puts "pad plan: $message"
  }
  error "pad plan disagrees with the floorplan in [llength $errors] places"
}

# ORDER
# Pads are counted from the west corner on the north and south sides and from the south corner on
# the east and west sides. Signal pins are numbered clockwise from the north-west corner.
set by_side [dict create]
foreach pad $pads {
  dict lappend by_side [dict get $pad side] $pad
}
set sorted [dict create]
dict for {side list} $by_side {
  set key [expr {$side in {north south} ? "x" : "y"}]
  dict set sorted $side [lsort -command [list apply {{key a b} {
    expr {[dict get $a $key] - [dict get $b $key]}
  }} $key] $list]
}
set clockwise [concat [dict get $sorted north] [lreverse [dict get $sorted east]] \
  [lreverse [dict get $sorted south]] [dict get $sorted west]]
set pin_numbers [dict create]
set pin 0
foreach pad $clockwise {
  if {[dict get $pad direction] ni {power ground}} {
    dict set pin_numbers [dict get $pad signal] [incr pin]
  }
}

# DOCUMENT
proc paragraph {doc text} {
  set line ""
  foreach word [split $text] {
    if {$word eq ""} {
      continue
    }
    if {[string length $line] + [string length $word] >= 110} {
      puts $doc $line
      set line ""
    }
    set line [string trimleft "$line $word"]
  }
  puts $doc $line
  puts $doc ""
}

set doc [open $::env(PAD_PLAN_OUT).new w]
puts $doc "Pad plan"
puts $doc "========"
puts $doc ""
paragraph $doc "The die is [format %g [ord::dbu_to_microns $die_width]] um square and holds [llength $pads] pads: [llength $padded_ports] signal pads, a core supply\
  pair (VDD, VSS) on every side and an I/O supply pair (IOVDD, IOVSS) on the north, east and south sides.\
  Each pad cell has a 70 um bond pad on its outer edge, and the bond pad centres are given in um from the\
  lower-left corner of the die. The ring pins of every pad cell join VDD, VSS, IOVDD and IOVSS, so the ring is\
  one supply domain, and the signal pads are driven from the I/O supply."
paragraph $doc "This file is generated from the final database by ``make pad-plan`` (flow/pad_plan.tcl). The script stops\
  without writing it when a signal pad is on a side other than the floorplan's or a supply pair is missing."

puts $doc "Pads"
puts $doc "----"
puts $doc ""
paragraph $doc "Pads are counted from the west corner on the north and south sides and from the south corner on the east\
  and west sides. The pin column numbers the signal pads clockwise from the north-west corner."
set rows [list {side order "x (um)" "y (um)" "pad cell" signal direction domain pin}]
foreach side {north east south west} {
  set order 0
  foreach pad [dict get $sorted $side] {
    set signal [dict get $pad signal]
    set pin [expr {[dict exists $pin_numbers $signal] ? [dict get $pin_numbers $signal] : ""}]
    lappend rows [list $side [incr order] [um [dict get $pad x]] [um [dict get $pad y]] \
      [dict get $pad master] $signal [dict get $pad direction] [dict get $pad domain] $pin]
  }
}
set widths {}
foreach heading [lindex $rows 0] {
  lappend widths 0
}
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $doc $rule
foreach row $rows {
  puts $doc [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  if {$row eq [lindex $rows 0]} {
    puts $doc $rule
  }
}
puts $doc $rule
puts $doc ""

puts $doc "Pin order"
puts $doc "---------"
puts $doc ""
paragraph $doc "The signal pins in clockwise order, from the north-west corner."
puts $doc ".. list-table::"
puts $doc "   :header-rows: 1"
puts $doc ""
puts $doc "   * - side"
puts $doc "     - pins"
foreach side {north east south west} {
  set list [dict get $sorted $side]
  if {$side in {east south}} {
    set list [lreverse $list]
  }
  set names {}
  foreach pad $list {
    if {[dict get $pad direction] ni {power ground}} {
      lappend names ``[dict get $pad signal]``
    }
  }
  puts $doc "   * - $side"
  set words [lmap name $names {string cat $name ,}]
  lset words end [string trimright [lindex $words end] ,]
  set line "     -"
  foreach word $words {
    if {[string length $line] + [string length $word] >= 110} {
      puts $doc $line
      set line "      "
    }
    append line " $word"
  }
  puts $doc $line
}
close $doc
file rename -force $::env(PAD_PLAN_OUT).new $::env(PAD_PLAN_OUT)
