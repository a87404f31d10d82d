source flow/setup.tcl

# TYPICAL CORNER
dict set corner_views typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc read_design {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  if {[file extension $path] eq ".def"} {
    read_kit_lefs
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

set clock_pin_names {CLK A_CLK A_BIST_CLK GATE GATE_N}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {master} {
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name] || [string match {sg13g2_dl[hl]*} $name]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock pins of every flop and SRAM below a net, through buffers, clock gates and muxes.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        if {[[$iterm getMTerm] getName] in $::clock_pin_names} {
          lappend sinks $iterm
        }
      } else {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return $sinks
}

# Root muxes by domain and group. Timing repair can clone a root, and the clone keeps the root's name
# after a prefix, so it is counted with it.
proc clock_roots {block} {
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {u_clk\.u_root_(core|sys|spi)_([0-3])\.u_cell$} [$inst getName] -> domain group]} {
      dict lappend roots "$domain $group" $inst
    }
  }
  return $roots
}

proc clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} {
      continue
    }
    # The latch of the falling-edge gate makes the group 2 and 3 test clock from the pad, before the
    # group roots.
    if {[$inst getName] eq "u_clk.u_fall_latch"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::clock_pin_names} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}
