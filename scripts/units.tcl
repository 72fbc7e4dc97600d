# Top-level units of the block, found from instance names and, for cells that carry no unit in their
# name, from the registers that they feed. Sourced by the size, cell-kind and picture scripts.

# First name level of each unit's instances
set ::unit_of_instance {
  u_chi_link chi
  u_coherence coherence
  u_directory directory
  u_line_buffer line_buffer
  g_rx_lane receive
  u_rx_link receive
  u_link_ctrl receive
  g_tx_lane transmit
  u_tx_link transmit
  u_regs registers
  u_core_reset_sync resets
  u_link_reset_sync resets
  u_reg_reset_sync resets
}

set ::unit_labels {
  chi "CHI link"
  coherence "Coherence core and tracker"
  directory "Directory"
  line_buffer "Line buffer"
  receive "Receive lanes"
  transmit "Transmit lanes"
  registers "Registers"
  resets "Reset synchronizers"
}

# Name as written in the netlist, without the escapes that the database keeps
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Unit of an instance by its name, or "" where the name gives none
proc unit_by_name {inst} {
  set first [lindex [split [plain_name $inst] ./] 0]
  regsub -all {\[[0-9]+\]} $first {} first
  if {[dict exists $::unit_of_instance $first]} {
    return [dict get $::unit_of_instance $first]
  }
  return ""
}

# Registers, macros and ports that a net feeds, counted by unit, through cells that have no unit of
# their own. Clock pins (the SRAMs' too) are not followed, so a clock tree never carries a unit.
proc units_fed {net name_proc} {
  global fed_memo
  set key [$net getName]
  if {[info exists fed_memo($key)]} {
    return $fed_memo($key)
  }
  set fed_memo($key) {}
  set counts [dict create]
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    return $counts
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$pin getSigType] eq "CLOCK" || [$pin getName] in {clk rclk wclk}} {
      continue
    }
    set inst [$iterm getInst]
    set unit [$name_proc $inst]
    if {$unit ne ""} {
      dict incr counts $unit
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict for {unit count} [units_fed [$output getNet] $name_proc] {
          dict incr counts $unit $count
        }
      }
    }
  }
  set fed_memo($key) $counts
  return $counts
}

# The unit with the most entries in a count, or ""
proc largest {counts} {
  set best ""
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

# Unit of every instance that name_proc gives none and skip_proc does not set aside: the unit whose
# registers, macros and ports it feeds most. A cell that feeds none (one that drives only output ports
# through other such cells) takes the unit of the cells that drive it.
proc attribute_units {block name_proc skip_proc} {
  global fed_memo
  array unset fed_memo
  interp recursionlimit {} 100000
  set units [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[$name_proc $inst] ne "" || [$skip_proc $inst]} {
      continue
    }
    set counts [dict create]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict for {unit count} [units_fed [$output getNet] $name_proc] {
          dict incr counts $unit $count
        }
      }
    }
    set unit [largest $counts]
    if {$unit eq ""} {
      lappend open $inst
    } else {
      dict set units [$inst getName] $unit
    }
  }

  while {[llength $open]} {
    set still {}
    foreach inst $open {
      set counts [dict create]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set unit [$name_proc $source]
        if {$unit eq "" && [dict exists $units [$source getName]]} {
          set unit [dict get $units [$source getName]]
        }
        if {$unit ne ""} {
          dict incr counts $unit
        }
      }
      set unit [largest $counts]
      if {$unit eq ""} {
        lappend still $inst
      } else {
        dict set units [$inst getName] $unit
      }
    }
    if {[llength $still] == [llength $open]} {
      break
    }
    set open $still
  }
  foreach inst $open {
    dict set units [$inst getName] ""
  }
  return $units
}
