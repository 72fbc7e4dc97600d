# ECO lane_errors on release 1.1's routed database: the changed cones of the patched RTL's netlist are
# copied in, the logic that they make dead is swept, the new flops join their siblings' clock leaves
# and scan chains, and only new cells are placed, repaired and routed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DIR)/5_route.odb
read_sdc $::env(ECO_START_DIR)/5_route.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set prefix lane_errors_eco_
set report [open $::env(ECO_REPORT) w]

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
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc timing_line {label} {
  set line $label
  foreach corner $::env(CORNERS) {
    append line [format ", %s setup %.1f ps hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  note $line
}

extract lane_errors_before
timing_line "Before"

# Setup may fall by 10 ps from the start's worst slack, which release 1.2's targets allow against
# 1.1's sign-off figure; endpoints below that are repaired
set setup_goal [expr {[worst_slack -max] - 10.0}]

# Start cells, fill aside
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
    [$inst isDoNotTouch]]
}
note "Start: [dict size $start] cells without fill"
global_route -start_incremental

# Registers of the database by their synthesized names, without the suffix that synthesis appended
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

# Cone file
set cone_registers {}
set cone_cells {}
set boundary [dict create]
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    register {lappend cone_registers [lrange $line 1 end]}
    cell {lappend cone_cells [lrange $line 1 end]}
    boundary {dict set boundary [lindex $line 1] [lrange $line 2 end]}
  }
}
close $file
note "Cone: [llength $cone_registers] registers, [llength $cone_cells] logic cells, [dict size $boundary] nets read"

# Nets of the new netlist: those read from the design, the new flops' outputs, and new nets
set nets [dict create]
set new_nets {}
proc eco_net {name} {
  global nets new_nets boundary prefix
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {[dict exists $boundary $name] && [lindex [dict get $boundary $name] 0] eq "net"} {
    set net [find_net [lindex [dict get $boundary $name] 1]]
    if {$net eq "NULL"} {
      error "net [lindex [dict get $boundary $name] 1], read by the cone as $name, is not in the database"
    }
  } else {
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}net[llength $new_nets]"]
    lappend new_nets $net
  }
  dict set nets $name $net
  return $net
}

# New flops: the scan flop of the synthesized flop's size and threshold, named as synthesis named it
set new_flops {}
foreach item $cone_registers {
  lassign $item name instance master kind data output sibling
  if {$kind ne "new"} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master -> size threshold]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$threshold] [escaped $instance]]
  dict set registers $name $flop
  dict set nets $output [odb::dbNet_create $block "${prefix}[string map {. _ \[ _ \] {}} $name]_QN"]
  lappend new_nets [dict get $nets $output]
  [$flop findITerm QN] connect [dict get $nets $output]
  lappend new_flops [list $flop $sibling]
}

# Cone cells
set cells {}
set index 0
foreach item $cone_cells {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}cell$index"]
  incr index
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend cells $inst
}

# D pins of the changed and new registers; the old nets are swept below
set old_data {}
foreach item $cone_registers {
  lassign $item name instance master kind data output sibling
  if {![dict exists $registers $name]} {
    error "changed register $name is not in the database"
  }
  set pin [[dict get $registers $name] findITerm D]
  if {[$pin getNet] ne "NULL"} {
    lappend old_data [[$pin getNet] getName]
    $pin disconnect
  }
  $pin connect [eco_net $data]
}

# Sweep: cells whose outputs drive nothing go, and then the cells that fed only them
proc drives_nothing {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set swept_nets {}
set queue $old_data
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![drives_nothing $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG)} $master] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![drives_nothing [$iterm getNet]]} {
        set dead 0
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {!$dead} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    lappend queue {*}$inputs
    lappend swept_nets {*}$inputs
  } elseif {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
note "Removed: [llength $removed] cells that the cones left dead"
foreach name [lsort $removed] {
  note "  removed $name"
}

# Scan chains, traced from each scan_in port through buffers and inverter pairs, as lists of flops
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc chains {} {
  set block [ord::get_db_block]
  set result [dict create]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [chain_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops [[$iterm getInst] getName]
          set next [[[$iterm getInst] findITerm QN] getNet]
        }
      }
      set net $next
    }
    dict set result $chain $flops
  }
  return $result
}

set chains_before [chains]

# The pin on a flop's output net that leads to its successor on the chain: the successor's SI, or a
# buffer that feeds only chain pins
proc chain_link {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "B" && [string match scan_out_gate_* [$inst getName]])} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set loads [chain_loads [[$inst findITerm Y] getNet]]
      set chain_only [expr {[llength $loads] > 0}]
      foreach load $loads {
        set load_pin [[$load getMTerm] getName]
        if {$load_pin ne "SI" && !($load_pin eq "B" && [string match scan_out_gate_* [[$load getInst] getName]])} {
          set chain_only 0
        }
      }
      if {$chain_only} {
        return $iterm
      }
    }
  }
  return "NULL"
}

# New flops: the sibling's clock leaf, scan enable and place, and the chain link right after it
foreach item $new_flops {
  lassign $item flop sibling
  if {![dict exists $registers $sibling]} {
    error "sibling $sibling of [$flop getName] is not in the database"
  }
  set other [dict get $registers $sibling]
  [$flop findITerm CLK] connect [[$other findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$other findITerm SE] getNet]
  set link [chain_link [[$other findITerm QN] getNet]]
  if {$link eq "NULL"} {
    error "sibling $sibling has no scan chain link on its output"
  }
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$other findITerm QN] getNet]
  lassign [$other getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  note "Flop [$flop getName]: clock leaf [[[$flop findITerm CLK] getNet] getName] of $sibling, after it on its chain"
}

# Each changed chain keeps one clock domain
source $::env(FLOW_SCRIPTS)/scan_domains.tcl
set chains_after [chains]
dict for {chain flops} $chains_after {
  set before [dict get $chains_before $chain]
  if {$flops eq $before} {
    continue
  }
  set roots [lsort -unique [lmap name $flops {clock_root [[$block findInst $name] findITerm CLK]}]]
  note "Chain $chain: [llength $before] flops, now [llength $flops], clocked from $roots"
  if {[llength $roots] != 1} {
    error "chain $chain mixes the clock domains $roots"
  }
}
set chained 0
dict for {chain flops} $chains_after {
  incr chained [llength $flops]
}
foreach item $new_flops {
  set found 0
  dict for {chain flops} $chains_after {
    if {[[lindex $item 0] getName] in $flops} {
      set found 1
    }
  }
  if {!$found} {
    error "new flop [[lindex $item 0] getName] is on no chain"
  }
}

# New logic starts at the mean place of what it connects to, in a few passes from the placed side
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $cells {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          incr sx $x
          incr sy $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $inst setPlacementStatus PLACED
    }
  }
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

place_new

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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_lane_errors_drc.rpt -verbose 1
}

set lost_loads [concat $swept_nets $old_data]
foreach item $new_flops {
  lassign $item flop sibling
  lappend lost_loads [[[[dict get $registers $sibling] findITerm QN] getNet] getName]
}
set rerouted [touched_nets [lsort -unique $lost_loads]]
route_touched $rerouted
extract lane_errors_edit
timing_line "After the edit"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Repair of the touched paths with new cells: start cells are dont_touch, so the repair buffers
# around them and never resizes them
dict for {name item} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
for {set round 1} {$round <= 2} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= $setup_goal && $hold >= $hold_margin} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $setup_goal -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
  place_new
  set touched [touched_nets {}]
  set rerouted [dict merge $rerouted $touched]
  route_touched $touched
  extract lane_errors_round$round
  timing_line "After repair round $round"
  report_checks -path_delay max -group_path_count 10 -format end
}
dict for {name item} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch [lindex $item 3]
  }
}

# Fill, supplies and the legal placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Figures against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    note "  moved start cell $name"
  }
}
note "Cells added: $added, removed: [llength $removed], resized: $resized, start cells moved: $moved"
note "Nets rerouted: [dict size $rerouted]"
timing_line "After"
if {[worst_slack -max] < $setup_goal || [worst_slack -min] < $hold_margin} {
  note [format "Unmet: worst setup %.1f ps against %.1f ps, worst hold %.1f ps against %.1f ps" \
    [worst_slack -max] $setup_goal [worst_slack -min] $hold_margin]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {$moved} {
  error "ECO: $moved start cells moved"
}
