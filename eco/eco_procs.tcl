# Procedures of the ECO sessions

proc note {text} {
  puts "ECO: $text"
  puts $::report $text
  flush $::report
}

# Names in the database keep the brackets of flattened names escaped
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\ {}} $name
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

# Parasitics of the routed wires, for both corners
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_parasitics $name
}

proc read_parasitics {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  set ::parasitics $name
}

proc timing_line {mode label} {
  set line "$mode, $label"
  foreach corner $::env(CORNERS) {
    append line [format ", %s setup %.1f ps hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  note $line
}

# Goals and facts that one session hands to the next
proc read_goals {} {
  set goals [dict create]
  if {[file exists $::env(ECO_GOALS)]} {
    set file [open $::env(ECO_GOALS)]
    while {[gets $file line] >= 0} {
      dict set goals [lindex $line 0] [lindex $line 1]
    }
    close $file
  }
  return $goals
}

proc write_goal {key value} {
  set goals [read_goals]
  dict set goals $key $value
  set file [open $::env(ECO_GOALS) w]
  dict for {name item} $goals {
    puts $file [list $name $item]
  }
  close $file
}

# Placement of new cells only: every start cell locked, then given back its status
proc lock_start {} {
  dict for {name item} $::start {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start {} {
  dict for {name item} $::start {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $item 2]
    }
  }
}

proc place_new {} {
  lock_start
  detailed_placement
  unlock_start
  check_placement -verbose
}

# Nets whose pins changed lose their wires: every net of a cell that is new, resized or moved, the
# nets that lost a load, and the chain links that moved
proc touched_nets {extra} {
  set touched [dict create]
  foreach name $extra {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lrange [dict get $::start $name] 0 1] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc route_touched {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1
}

# Start cells with their master, place, status and dont_touch, fill aside
proc start_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $cells
}

proc set_start_dont_touch {on} {
  dict for {name item} $::start {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch [expr {$on ? 1 : [lindex $item 3]}]
    }
  }
}
