# Functional ECO on a routed database: the changed cones of the patched RTL's netlist are copied in,
# the logic that they make dead is swept, the new flops join their siblings' clock leaves and scan
# chains, and only new cells are placed, repaired and routed. This session times func; the shift
# sessions of eco_shift.tcl follow it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/eco_procs.tcl
read_db $::env(ECO_START_DIR)/5_route.odb
read_sdc $::env(ECO_START_DIR)/5_route.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set eco_name $::env(ECO_NAME)
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]
file delete -force $::env(ECO_GOALS) $::env(RESULTS_DIR)/${eco_name}_shift_repaired

extract ${eco_name}_before
write_goal parasitics_before ${eco_name}_before
timing_line func before

# Setup may fall by ECO_SETUP_DROP from the start's worst slack, which the release goals allow against
# the start's sign-off figure. The stage's own extraction reads setup lower than sign-off by a nearly
# constant amount, which a goal taken from the start's reading cancels; ECO_SETUP_GUARD keeps a margin
# for the part that is not constant. Endpoints below the goal are repaired.
set setup_goal [expr {[worst_slack -max] - $::env(ECO_SETUP_DROP) + $::env(ECO_SETUP_GUARD)}]
write_goal func_setup $setup_goal
note [format "func, setup goal %.1f ps (start %.1f - %s + %s), hold goal %s ps" $setup_goal [worst_slack -max] \
  $::env(ECO_SETUP_DROP) $::env(ECO_SETUP_GUARD) $::env(HOLD_SLACK_MARGIN)]

# Start cells, fill aside
remove_fillers
set start [start_cells]
set file [open $::env(RESULTS_DIR)/${eco_name}_start.txt w]
dict for {cell item} $start {
  puts $file [list $cell {*}[lrange $item 0 1]]
}
close $file
note "Start: [dict size $start] cells without fill"
global_route -start_incremental

# Registers of the database by their synthesized names, without the suffix that synthesis appended
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

# Clock siblings (ECO_CLOCK_SIBLING, a pattern of register names): a new or replaced flop in a scope
# that holds registers of that pattern takes the clock leaf, place and fence of the nearest of them,
# and a new flop also its chain link. In lane_restart the pattern names the receive lane's capture
# flops, whose short tree the specification's insertion limit is written for. The innermost scope of
# the flop's name that holds such registers counts.
proc clock_siblings {name} {
  global registers
  set pattern $::env(ECO_CLOCK_SIBLING)
  if {$pattern eq ""} {
    return {}
  }
  set parts [split [lindex [split [plain $name] \$] 0] .]
  for {set n [expr {[llength $parts] - 1}]} {$n > 0} {incr n -1} {
    set scope "[join [lrange $parts 0 [expr {$n - 1}]] .]."
    set length [string length $scope]
    set found {}
    dict for {key inst} $registers {
      if {[string equal -length $length $scope $key] && [string match $pattern [string range $key $length end]]} {
        lappend found $key
      }
    }
    if {[llength $found]} {
      return [lsort $found]
    }
  }
  return {}
}

# Names sorted by the distance of their registers from an instance, the name breaking ties
proc nearest {names inst} {
  global registers
  lassign [$inst getLocation] x0 y0
  set keyed {}
  foreach name $names {
    lassign [[dict get $registers $name] getLocation] x y
    lappend keyed [list [expr {abs($x - $x0) + abs($y - $y0)}] $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 1}]
}

# A new cell joins the fence of the register whose place it takes
proc join_fence {inst other} {
  if {$::env(ECO_CLOCK_SIBLING) eq ""} {
    return
  }
  set group [$other getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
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
  lassign $item name instance master kind data output sibling clock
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
  lappend new_flops [list $flop $sibling $clock]
}

# Replaced registers, whose kind, clock or asynchronous set and reset differ: the flop that synthesis
# made takes the old one's clock leaf, place and output net, and the old flop is swept
set old_data {}
set removed {}
set replacement [dict create]
foreach item $cone_registers {
  lassign $item name instance master kind data output sibling clock pins
  if {$kind ne "replaced"} {
    continue
  }
  if {![dict exists $registers $name]} {
    error "replaced register $name is not in the database"
  }
  set old [dict get $registers $name]
  set flop [odb::dbInst_create $block [$db findMaster $master] [escaped $instance]]
  set place $old
  set siblings [clock_siblings $name]
  if {[llength $siblings]} {
    set place [dict get $registers [lindex [nearest $siblings $old] 0]]
  }
  [$flop findITerm CLK] connect [[$place findITerm CLK] getNet]
  set old_output [[$old findITerm QN] getNet]
  [$old findITerm QN] disconnect
  [$flop findITerm QN] connect $old_output
  dict set nets $output $old_output
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect [eco_net $net]
  }
  lassign [$place getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  join_fence $flop $place
  if {[[$old findITerm D] getNet] ne "NULL"} {
    lappend old_data [[[$old findITerm D] getNet] getName]
  }
  set where [expr {$place eq $old ? "" : " and the place of [plain [$place getName]]"}]
  note "Flop [$flop getName]: replaces [$old getName], clock leaf [[[$flop findITerm CLK] getNet] getName]$where, off the chains"
  lappend removed [$old getName]
  dict set replacement [$old getName] [$flop getName]
  odb::dbInst_destroy $old
  dict set registers $name $flop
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

# D pins of the changed, new and replaced registers; the old nets are swept below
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
  if {[dict exists $replacement $name]} {
    note "  removed $name, replaced by [dict get $replacement $name]"
    continue
  }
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

# New flops: the sibling's clock leaf, scan enable and place, and the chain link right after it; with
# clock siblings (above), the nearest of those to the cone's sibling stands in for it. The
# second stage of a new synchronizer follows its own first stage instead, so that the first stage feeds
# the second on the chain as well and can never end a chain.
source $::env(FLOW_SCRIPTS)/scan_domains.tcl
set placed_flops [dict create]
set linked_flops {}
foreach item $new_flops {
  lassign $item flop candidates clock
  set other "NULL"
  set link "NULL"
  set first [regsub {\.sync_second(\\?\[|\$|$).*} [plain [$flop getName]] {.sync_first}]
  dict for {placed_name placed} $placed_flops {
    if {$first ne [plain [$flop getName]] && [string equal -length [string length $first] $first $placed_name]} {
      set other $placed
      set sibling [plain [$placed getName]]
      set after $sibling
      set link [chain_link [[$other findITerm QN] getNet]]
    }
  }
  set siblings [clock_siblings [$flop getName]]
  if {[llength $siblings] && $link eq "NULL"} {
    set reference [lindex $candidates 0]
    if {![dict exists $registers $reference]} {
      error "sibling $reference of [$flop getName] is not in the database"
    }
    set candidates [nearest $siblings [dict get $registers $reference]]
  }
  foreach candidate $candidates {
    if {$link ne "NULL"} {
      break
    }
    if {![dict exists $registers $candidate]} {
      error "sibling $candidate of [$flop getName] is not in the database"
    }
    set other [dict get $registers $candidate]
    set sibling $candidate
    set after $candidate
    set link [chain_link [[$other findITerm QN] getNet]]
  }
  if {$link eq "NULL"} {
    error "no sibling of [$flop getName] ($candidates) has a scan chain link on its output"
  }
  lappend linked_flops [list $flop $other]
  [$flop findITerm CLK] connect [[$other findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$other findITerm SE] getNet]
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$other findITerm QN] getNet]
  lassign [$other getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  join_fence $flop $other
  set root [clock_root [$flop findITerm CLK]]
  if {$clock ne "" && $root ne $clock} {
    error "new flop [$flop getName] is clocked from $root on the leaf of $sibling, where synthesis clocks it from $clock"
  }
  dict set placed_flops [plain [$flop getName]] $flop
  note "Flop [$flop getName]: clock leaf [[[$flop findITerm CLK] getNet] getName] of $sibling ($root), after $after on its chain"
}

# Each changed chain keeps one clock domain and ends on no synchronizer's first stage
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
  if {[regexp {\.sync_first(\\?\[|\$|$)} [plain [lindex $flops end]]]} {
    error "chain $chain ends on the synchronizer stage [lindex $flops end]"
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

# Loads of the cone on start nets, behind one new buffer a net (ECO_ISOLATE_LOADS). A start net on a
# critical path then drives one small input instead of the new cells' pins and the wire to them: in
# lane_restart the cone's loads on the write half's reset net cost the worst shift path of a lane
# about 55 ps without it.
if {$::env(ECO_ISOLATE_LOADS)} {
  set new_loads [dict create]
  set load_insts $cells
  foreach name [dict values $replacement] {
    lappend load_insts [$block findInst $name]
  }
  foreach inst $load_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] ||
          [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {$driver ne "" && [dict exists $start $driver]} {
        dict lappend new_loads [$net getName] $iterm
      }
    }
  }
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set index 0
  dict for {name pins} $new_loads {
    set net [$block findNet $name]
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}isolate$index"]
    set load_net [odb::dbNet_create $block "${prefix}isolate${index}_net"]
    incr index
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sx $x
      incr sy $y
      $pin disconnect
      $pin connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net

    # The buffer stands by the net's own pin nearest to the loads, so that the long wire is its own
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    set best ""
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $buffer || ![dict exists $start [$other_inst getName]]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        lassign [list $x $y] bx by
      }
    }
    if {$best eq ""} {
      lassign [list $cx $cy] bx by
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    note "Net $name: [llength $pins] loads of the cone behind [$buffer getName]"
  }
}

# With clock siblings, new logic whose outputs reach only the cells of one fence joins it, as the
# floorplan's fences take the logic that only their registers read
if {$::env(ECO_CLOCK_SIBLING) ne ""} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set joined 0
    foreach inst $cells {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set groups {}
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set inside 0
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          set group [[$load getInst] getGroup]
          if {$group eq "NULL"} {
            set inside 0
          } else {
            lappend groups [$group getName]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {$inside && [llength $groups] == 1} {
        [$block findGroup [lindex $groups 0]] addInst $inst
        incr joined
        note "Cell [$inst getName] ([[$inst getMaster] getName]) joins the fence [lindex $groups 0]"
      }
    }
    if {!$joined} {
      break
    }
  }
}

place_new

set lost_loads [concat $swept_nets $old_data]
foreach item $linked_flops {
  lassign $item flop other
  lappend lost_loads [[[$other findITerm QN] getNet] getName]
}
set rerouted [touched_nets [lsort -unique $lost_loads]]
route_touched $rerouted
extract ${eco_name}_edit
write_goal parasitics_edit ${eco_name}_edit
write_db $::env(RESULTS_DIR)/${eco_name}_edit.odb
timing_line func "after the edit"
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
  extract ${eco_name}_round$round
  timing_line func "after repair round $round"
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
write_goal parasitics_after $parasitics
timing_line func after
if {[worst_slack -max] < $setup_goal || [worst_slack -min] < $hold_margin} {
  note [format "Unmet: func worst setup %.1f ps against %.1f ps, worst hold %.1f ps against %.1f ps" \
    [worst_slack -max] $setup_goal [worst_slack -min] $hold_margin]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {$moved} {
  error "ECO: $moved start cells moved"
}
