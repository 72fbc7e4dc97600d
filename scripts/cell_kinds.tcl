# Cells that layout added to, removed from and changed in the synthesized netlist, by kind, from the
# routed database; and the hold buffers by the pins that they pad. An ECO layout is sorted against its
# start layout instead, with the ECO's netlist for its new flops. A new cell whose name fits no kind
# stops the script, so the table always adds up.

source $::env(PROJECT_DIR)/scripts/units.tcl

# Synthesized netlist: instance name and master
set synthesized [dict create]
set channel [open $::env(SYNTH_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $channel

read_db $::env(CELL_KINDS_DB)
set block [ord::get_db_block]

# A bad input from tests/cases, which changes the database in memory only (make check-cases-cell-kinds)
if {[info exists ::env(CELL_KINDS_CASE)] && $::env(CELL_KINDS_CASE) ne ""} {
  source $::env(CELL_KINDS_CASE)
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ECO layouts: the start layout's cells by name, with master and place, from its DEF
set eco [expr {[info exists ::env(CELL_KINDS_START)] && $::env(CELL_KINDS_START) ne ""}]
if {$eco} {
  if {![info exists ::env(CELL_KINDS_PREFIX)] || $::env(CELL_KINDS_PREFIX) eq ""} {
    error "an ECO layout needs CELL_KINDS_PREFIX, the prefix of the ECO's own cell names"
  }
  set prefix $::env(CELL_KINDS_PREFIX)
  set start [dict create]
  set start_units 0
  set declared -1
  set component ""
  set channel [open $::env(CELL_KINDS_START)]
  while {[gets $channel line] >= 0} {
    if {$declared < 0} {
      regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> start_units
      regexp {^COMPONENTS ([0-9]+) ;} $line -> declared
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    append component " " [string trim $line]
    if {![string match "*;" $component]} {
      continue
    }
    if {![regexp {^ - (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \)} $component -> name master x y]} {
      error "start layout: unparsed component:$component"
    }
    set scale [expr {$dbu / $start_units}]
    dict set start [string map {\\ {}} $name] [list $master [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
    set component ""
  }
  close $channel
  if {$declared < 0 || $start_units == 0 || [dict size $start] != $declared} {
    error "start layout: [dict size $start] components read, [expr {$declared < 0 ? "no" : $declared}] declared"
  }
}

# New cells by name: the flow's prefixes and the project's own (flow/scan_stitch.tcl, flow/cts_repair.tcl)
set added_kinds {
  {^input[0-9]}                                   port_buffer
  {^output[0-9]}                                  port_buffer
  {^eco_(input|output)[0-9]}                      eco_port_buffer
  {^scan_(in_buffer|out_buffer|out_gate)_[0-9]}   scan
  {^scan_en_split_[0-9]}                          scan
  {^scan_link_tx_[0-9]}                           scan
  {^clkbuf_(sram|tx_lane|rx_capture|rx_gate|rx_root|core_root)} clock_own
  {^clk(buf|load|inv)_}                           clock_tree
  {^hold[0-9]}                                    hold
  {^rebuffer[0-9]}                                setup_buffer
  {^(load_slew|wire|split|max_cap|max_length|fanout)[0-9]} design_rule
  {^remap[0-9]}                                   remap
  {^clone[0-9]}                                   clone
}

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

proc count {kind master} {
  global counts
  if {![dict exists $counts $kind]} {
    dict set counts $kind [list 0 0.0]
  }
  lassign [dict get $counts $kind] cells area
  dict set counts $kind [list [incr cells] [expr {$area + [area_of $master]}]]
}

proc has_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

set names [dict create]
foreach inst [$block getInsts] {
  dict set names [plain_name $inst] 1
}

proc cells {kind} {
  expr {[dict exists $::counts $kind] ? [lindex [dict get $::counts $kind] 0] : 0}
}
proc area {kind} {
  expr {[dict exists $::counts $kind] ? [lindex [dict get $::counts $kind] 1] : 0.0}
}

# SRAMs (present, not counted), taps, fill and decap: cells of the layout and not of a netlist.
# Returns 1 for those, which it counts, and 0 for a cell of the netlist.
proc physical_cell {name master} {
  global present
  switch -- [$master getType] {
    BLOCK {
      dict set present $name 1
    }
    CORE_WELLTAP {
      count tap $master
    }
    CORE_SPACER {
      count [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}] $master
    }
    default {
      return 0
    }
  }
  return 1
}

# Cells and area of a list of kinds
proc cells_of {kinds} {
  set total 0
  foreach kind $kinds {
    incr total [cells $kind]
  }
  return $total
}
proc area_of_kinds {kinds} {
  set total 0.0
  foreach kind $kinds {
    set total [expr {$total + [area $kind]}]
  }
  return $total
}

# Kind of a cell that layout added, by its name: the first pattern of added_kinds that it matches,
# among the kinds that are allowed (an ECO allows only its repair kinds)
proc added_kind {name master {allowed {}}} {
  foreach {pattern candidate} $::added_kinds {
    if {[regexp $pattern $name] && ($allowed eq {} || $candidate in $allowed)} {
      return $candidate
    }
  }
  error "new cell $name ([$master getName]) fits no kind[expr {$allowed eq {} ? {} : { of an ECO}}]"
}

# Repair kinds that an ECO adds, with the names of the flow
set eco_repair_kinds {hold setup_buffer design_rule remap clone}

if {$eco} {
  # Start cells by what became of them, and new cells by the ECO's names. A new cell that keeps a name
  # of the ECO's netlist is one of its flops, which the ECO names as synthesis named them.
  set counts [dict create]
  set present [dict create]
  set placed 0
  set moved 0
  set new_flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[physical_cell $name $master]} {
      continue
    }
    incr placed

    # Start cells that the ECO kept
    if {[dict exists $start $name]} {
      dict set present $name 1
      lassign [dict get $start $name] before x y
      count [expr {$before eq [$master getName] ? "start_unchanged" : "start_resized"}] $master
      if {[$inst getLocation] ne [list $x $y]} {
        incr moved
      }
      continue
    }

    # New cells
    if {[string first $prefix $name] == 0} {
      count cone $master
      continue
    }
    if {[dict exists $synthesized $name]} {
      set before [dict get $synthesized $name]
      set after [$master getName]
      if {$before eq $after && [regexp {^(DFF|SDF)} $after]} {
        count new_flop $master
      } elseif {[string match DFF* $before] && [string match SDF* $after]} {
        count new_scan_flop $master
      } else {
        error "new cell $name is a $after, and the ECO's netlist has it as a $before, not a flop"
      }
      dict incr new_flops $after
      continue
    }
    count [added_kind $name $master $eco_repair_kinds] $master
  }

  # Start cells that the ECO removed
  set db [ord::get_db]
  set before 0
  set before_area 0.0
  dict for {name item} $start {
    set master_name [lindex $item 0]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for start cell $name"
    }
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} {
      if {[$master getType] eq "BLOCK" && ![dict exists $present $name]} {
        error "SRAM $name of the start layout is missing"
      }
      continue
    }
    incr before
    set before_area [expr {$before_area + [area_of $master]}]
    if {[dict exists $present $name]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} $master_name]} {
      count dead_flop $master
    } elseif {[string match TIE* $master_name]} {
      count dead_tie $master
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      count dead_buffer $master
    } else {
      count dead_logic $master
    }
  }

  # Registers of the ECO's netlist that the layout lacks, by name without the suffix of synthesis
  set layout_registers [dict create]
  foreach name [dict keys $names] {
    dict set layout_registers [lindex [split $name \$] 0] 1
  }
  set registers 0
  set missing {}
  dict for {name master_name} $synthesized {
    if {[regexp {^(DFF|SDF)} $master_name]} {
      incr registers
      if {![dict exists $layout_registers [lindex [split $name \$] 0]]} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] registers of the ECO's netlist are not in the layout, first [lindex $missing 0]"
  }

  set kept_kinds {start_unchanged start_resized}
  set removed_kinds {dead_flop dead_buffer dead_logic dead_tie}
  set new_kinds [concat {cone new_scan_flop new_flop} $eco_repair_kinds]
  set kept [cells_of $kept_kinds]
  set removed [cells_of $removed_kinds]
  set added [cells_of $new_kinds]
  set placed_area [area_of_kinds [concat $kept_kinds $new_kinds]]
  if {$kept + $removed != $before} {
    error "start cells do not add up: $kept kept and $removed removed against $before"
  }
  if {$kept + $added != $placed} {
    error "placed cells do not add up: $kept kept and $added added against $placed"
  }
} else {
  set counts [dict create]
  set present [dict create]
  set placed 0
  set synthesized_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[physical_cell $name $master]} {
      continue
    }
    incr placed

    # Synthesized cells that layout kept, by what became of their master
    if {[dict exists $synthesized $name]} {
      dict set present $name 1
      set before [dict get $synthesized $name]
      set after [$master getName]
      if {$before eq $after} {
        count unchanged $master
      } elseif {[string match DFF* $before] && [string match SDF* $after]} {
        count scan_swap $master
      } elseif {[string match ICG* $before]} {
        count gate_sized $master
      } elseif {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $after {}]} {
        count vt_swap $master
      } else {
        count resized $master
      }
      continue
    }

    # A synthesized cell that layout gave a number after its name (the forwarding inverters)
    set base [regsub {_[0-9]+$} $name {}]
    if {[dict exists $synthesized $base] && ![dict exists $names $base]
        && [dict get $synthesized $base] eq [$master getName]} {
      dict set present $base 1
      count renamed $master
      continue
    }

    # New cells; tie cells are named after their loads, so their master tells them
    if {[string match TIE* [$master getName]]} {
      count [expr {[has_load $inst] ? "tie" : "tie_unloaded"}] $master
      continue
    }
    count [added_kind $name $master] $master
  }

  # Synthesized cells that layout removed
  set db [ord::get_db]
  dict for {name master_name} $synthesized {
    if {[dict exists $present $name]} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for removed cell $name"
    }
    if {[string match TIE* $master_name]} {
      count removed_tie $master
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      count removed_buffer $master
    } else {
      count removed_logic $master
    }
  }

  set kept_kinds {unchanged renamed scan_swap gate_sized vt_swap resized}
  set removed_kinds {removed_buffer removed_logic removed_tie}
  set new_kinds {port_buffer eco_port_buffer scan tie tie_unloaded clock_tree clock_own design_rule setup_buffer remap clone hold}
  set kept [cells_of $kept_kinds]
  set removed [cells_of $removed_kinds]
  set added [cells_of $new_kinds]
  set before 0
  set before_area 0.0
  dict for {name master_name} $synthesized {
    set master [$db findMaster $master_name]
    if {[$master getType] ne "BLOCK"} {
      incr before
      set before_area [expr {$before_area + [area_of $master]}]
    }
  }
  set placed_area [area_of_kinds [concat $kept_kinds $new_kinds]]
  if {$kept + $removed != $before} {
    error "synthesized cells do not add up: $kept kept and $removed removed against $before"
  }
  if {$kept + $added != $placed} {
    error "placed cells do not add up: $kept kept and $added added against $placed"
  }

}

set labels {
  removed_buffer "Buffers and inverters removed by repair"
  removed_logic  "Logic removed where repair rebuilt cones"
  removed_tie    "Shared tie cells replaced by one per load"
  port_buffer    "Port buffers (input*, output*)"
  eco_port_buffer "Port buffers restored by the ECO (eco_*)"
  scan           "Scan port buffers, output gates, enable tree (scan_*)"
  tie            "Tie cells, one per load"
  tie_unloaded   "Tie cells left without a load"
  clock_tree     "Clock tree buffers (clkbuf_*)"
  clock_own      "Own clock leaf buffers (SRAMs, lanes)"
  design_rule    "Slew, capacitance and fanout repair (load_slew*)"
  setup_buffer   "Setup repair buffers and inverters (rebuffer*)"
  remap          "Logic rebuilt by setup repair (remap*)"
  clone          "Gates cloned by setup repair (clone*)"
  hold           "Hold buffers (hold*)"
  unchanged      "Unchanged"
  renamed        "Unchanged, renamed with a number"
  scan_swap      "Flip-flops swapped to scan flip-flops"
  gate_sized     "Clock gates sized for their loads"
  vt_swap        "Changed threshold voltage only"
  resized        "Changed drive strength"
  tap            "Taps and end caps"
  filler         "Filler cells"
  decap          "Decap cells"
  start_unchanged "Unchanged"
  start_resized  "Changed master"
  dead_flop      "Flip-flops that new flops replaced"
  dead_buffer    "Buffers and inverters left dead by the cones"
  dead_logic     "Logic left dead by the cones"
  dead_tie       "Tie cells left dead by the cones"
  new_scan_flop  "New scan flip-flops, named as synthesized"
  new_flop       "New flip-flops off the chains, named as synthesized"
}
if {$eco} {
  dict set labels cone "Cone cells ($prefix*)"
}

set report [open $::env(CELL_KINDS_REPORT) w]
proc line {text args} {
  puts $::report [format "%-52s  %7s  %8s" $text {*}$args]
}
proc row {kind {sign ""}} {
  line [dict get $::labels $kind] "$sign[cells $kind]" "$sign[format %.1f [area $kind]]"
}
set rule "[string repeat = 52]  =======  ========"

# Heading of a table, with the header line of its columns
proc table {title {column kind} {area "area um2"}} {
  puts $::report $title
  puts $::report ""
  puts $::report $::rule
  line $column cells $area
  puts $::report $::rule
}

# Growth table: the cells before, those removed and added, and the cells after
proc growth_table {title first last} {
  global before before_area placed placed_area
  table $title
  line $first $before [format %.1f $before_area]
  foreach kind $::removed_kinds {
    row $kind -
  }
  foreach kind $::new_kinds {
    row $kind +
  }
  puts $::report $::rule
  line $last $placed [format %.1f $placed_area]
  line "Growth" [format %+d [expr {$placed - $before}]] [format %+.1f [expr {$placed_area - $before_area}]]
  puts $::report $::rule
  puts $::report ""
}

# Rows of a list of kinds under a title
proc kinds_table {title kinds} {
  table $title
  foreach kind $kinds {
    row $kind
  }
  puts $::report $::rule
}

if {$eco} {
  puts $report "Cell kinds of [file tail $::env(CELL_KINDS_DB)] against the start layout [file tail $::env(CELL_KINDS_START)]"
  puts $report "and the ECO's netlist [file tail $::env(SYNTH_NETLIST)], generated by scripts/cell_kinds.tcl (make cell-kinds)."
  puts $report "Do not edit."
  puts $report ""
  growth_table "Standard cells from the start layout to the ECO layout (taps and fill apart):" \
    "Start layout" "ECO layout"
  kinds_table "Start cells that the ECO kept:" $kept_kinds
  line "Of these, at another place than in the start" $moved ""
  puts $report $rule
  puts $report ""
  table "New flops by master:" master ""
  foreach master_name [lsort [dict keys $new_flops]] {
    line $master_name [dict get $new_flops $master_name] ""
  }
  puts $report $rule
  line "Registers of the ECO's netlist, all in the layout" $registers ""
  puts $report $rule
  puts $report ""
  kinds_table "Not counted as placed cells:" {tap filler decap}
} else {
  puts $report "Cell kinds of [file tail $::env(CELL_KINDS_DB)] against [file tail $::env(SYNTH_NETLIST)],"
  puts $report "generated by scripts/cell_kinds.tcl (make cell-kinds). Do not edit."
  puts $report ""
  growth_table "Standard cells from synthesis to the routed database (taps and fill apart):" \
    "Synthesized" "Routed database"
  kinds_table "Synthesized cells that layout kept, by what became of them:" $kept_kinds
  puts $report ""
  kinds_table "Not counted as placed cells:" {tap filler decap}
}
# Hold buffers by the pins that they pad: each buffer is followed through other buffers and logic to
# the registers, SRAMs and ports that it reaches, and counted by their pin and unit
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return "SRAM input"
  }
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return [expr {$pin eq "SI" ? "scan input (SI)" : "data input ($pin)"}]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return "clock gate enable ($pin)"
  }
  return ""
}

proc ends_of {net} {
  global ends_memo
  set key [$net getName]
  if {[info exists ends_memo($key)]} {
    return $ends_memo($key)
  }
  set ends_memo($key) {}
  set ends {}
  foreach bterm [$net getBTerms] {
    regsub {[0-9]*(\[[0-9]+\])?$} [$bterm getName] {} port
    lappend ends [list "output port" "$port*"]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [pin_kind $iterm]
    set inst [$iterm getInst]
    if {$kind ne ""} {
      set unit [unit_by_name $inst]
      lappend ends [list $kind [expr {$unit eq "" ? "no unit" : [dict get $::unit_labels $unit]}]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[ends_of [$output getNet]]
      }
    }
  }
  set ends [lsort -unique $ends]
  set ends_memo($key) $ends
  return $ends
}

interp recursionlimit {} 100000
set hold_rows [dict create]
set transmit_hold 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]} [$inst getName]] || ($eco && [dict exists $start [plain_name $inst]])} {
    continue
  }
  set ends [ends_of [[$inst findITerm Y] getNet]]
  set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set units [lsort -unique [lmap end $ends {lindex $end 1}]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several kinds"}]
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several"}]
  if {![llength $ends]} {
    set kind "nothing"
    set unit "-"
  }
  dict incr hold_rows [list $kind $unit]
  foreach end $ends {
    if {[lindex $end 0] eq "output port" && [string match tx_* [lindex $end 1]]} {
      incr transmit_hold
      break
    }
  }
}

puts $report ""
puts $report [expr {$eco ? "Hold buffers that the ECO added, by the pin that they pad and its unit:" :
  "Hold buffers by the pin that they pad and its unit:"}]
puts $report ""
set hold_rule "[string repeat = 28]  [string repeat = 30]  ======="
puts $report $hold_rule
puts $report [format "%-28s  %-30s  %7s" pin unit buffers]
puts $report $hold_rule
set total 0
foreach {key buffers} [lsort -stride 2 -index 1 -integer -decreasing $hold_rows] {
  puts $report [format "%-28s  %-30s  %7d" {*}$key $buffers]
  incr total $buffers
}
puts $report $hold_rule
puts $report [format "%-28s  %-30s  %7d" Total "" $total]
puts $report $hold_rule

# Release 1.1 goals, which hold for its own layout only. A later release laid out afresh from another
# netlist sets CELL_KINDS_RELEASE_GOALS to 0, and the report says that they were not applied.
set missed 0
set release_goals [expr {![info exists ::env(CELL_KINDS_RELEASE_GOALS)] || $::env(CELL_KINDS_RELEASE_GOALS)}]
if {!$eco && !$release_goals} {
  puts $report ""
  puts $report "Release 1.1 goals: not applied, since they hold for release 1.1's own layout only."
}
if {!$eco && $release_goals} {
  set goals [list \
    [list "Placed cells" $placed 94500] \
    [list "Hold buffers" $total 3000] \
    [list "Hold buffers on transmit outputs" $transmit_hold 0]]
  puts $report ""
  puts $report "Release 1.1 goals:"
  puts $report ""
  set goal_rule "[string repeat = 40]  =======  =======  ======="
  puts $report $goal_rule
  puts $report [format "%-40s  %7s  %7s  %7s" goal figure "at most" verdict]
  puts $report $goal_rule
  foreach goal $goals {
    lassign $goal label figure limit
    set verdict [expr {$figure <= $limit ? "pass" : "MISS"}]
    if {$verdict ne "pass"} {
      incr missed
    }
    puts $report [format "%-40s  %7d  %7d  %7s" $label $figure $limit $verdict]
  }
  puts $report $goal_rule
}
close $report

if {$total != [cells hold]} {
  error "hold buffers do not add up: $total by pin against [cells hold]"
}
set channel [open $::env(CELL_KINDS_REPORT)]
puts [read $channel]
close $channel
if {$missed} {
  error "cell kinds: $missed of [llength $goals] release goals missed"
}
