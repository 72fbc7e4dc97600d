# Endpoint slacks of one layout in one mode at one corner, and on the ECO's layout the endpoints whose
# slack moved against the release that the ECO started from, each with its cause. The script only
# reports: no slack is judged.
#
# Environment: DEF, MODE (func or shift), CORNER (SS for setup, FF for hold), SPEF (read if it exists,
# else extracted from the DEF and written there), ENDPOINTS (this layout's slacks are written there),
# empty for the parasitics alone), FACTS (optional: this layout's cells and nets are written there), and
# for the ECO's layout BASE_ENDPOINTS, BASE_FACTS, BASE_DEF, BASE_NAME (the start's release, as the
# report names it), REPORT and MOVE_PS.

set platform $::env(FLOW_HOME)/platforms/asap7
set base_name [expr {[info exists ::env(BASE_NAME)] && $::env(BASE_NAME) ne "" ? $::env(BASE_NAME) : "the start"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_files [dict create SS {SS_nldm} FF {FF_nldm}]
if {![dict exists $corner_files $corner]} {
  error "unknown corner '$corner', not SS or FF"
}
if {$mode ni {func shift}} {
  error "unknown mode '$mode', not func or shift"
}
set check [dict get {SS max FF min} $corner]
set check_name [dict get {max setup min hold} $check]

# Libraries, layout and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_[dict get $corner_files $corner]_*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rushlight_ctb_$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics, extracted once a layout
if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF).new
  file rename -force $::env(SPEF).new $::env(SPEF)
}
read_spef $::env(SPEF)

# Every load must be in its net's parasitics, or the figures come from wires that no longer reach it
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers.*} $annotation drivers count]} {
  error "parasitic annotation report not understood"
}
if {$count} {
  error "parasitics of $count nets miss some of their loads, so the layout has opens:\n$drivers"
}
if {$::env(ENDPOINTS) eq ""} {
  exit
}

# Worst slack of every constrained endpoint
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set slacks [dict create]
set endpoint_pins [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$check]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    dict set slacks [get_full_name $pin] $slack
    dict set endpoint_pins [get_full_name $pin] $pin
  }
}
if {![dict size $slacks]} {
  error "no constrained endpoint in mode $mode at $corner"
}
set channel [open $::env(ENDPOINTS).new w]
puts $channel [format "worst %.3f %.3f" $worst_setup $worst_hold]
dict for {name slack} $slacks {
  puts $channel [list $name [format %.3f $slack]]
}
close $channel
file rename -force $::env(ENDPOINTS).new $::env(ENDPOINTS)
puts [format "%s %s: %d endpoints, worst setup %.1f ps, worst hold %.1f ps" $mode $corner [dict size $slacks] \
  $worst_setup $worst_hold]

# Cells by master, and nets by their pins and extracted capacitance
proc layout_facts {} {
  set cells [dict create]
  foreach cell [get_cells *] {
    dict set cells [get_full_name $cell] [get_property $cell ref_name]
  }
  set scene [sta::cmd_scene]
  set nets [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [concat [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}] \
                        [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]]]
    set capacitance [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    dict set nets [get_full_name $net] [list $pins $capacitance]
  }
  return [list $cells $nets]
}

proc read_facts {file_name} {
  set channel [open $file_name]
  set facts [read $channel]
  close $channel
  if {[llength $facts] != 2} {
    error "$file_name does not hold a layout's cells and nets"
  }
  return $facts
}

if {[info exists ::env(FACTS)] && $::env(FACTS) ne ""} {
  set channel [open $::env(FACTS).new w]
  puts $channel [layout_facts]
  close $channel
  file rename -force $::env(FACTS).new $::env(FACTS)
}

if {![info exists ::env(BASE_ENDPOINTS)] || $::env(BASE_ENDPOINTS) eq ""} {
  exit
}

# The start's slacks and layout
set channel [open $::env(BASE_ENDPOINTS)]
set base_slacks [dict create]
if {[gets $channel line] < 0 || ![regexp {^worst (\S+) (\S+)$} $line -> base_setup base_hold]} {
  error "$::env(BASE_ENDPOINTS) has no worst slack line"
}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "line not understood in $::env(BASE_ENDPOINTS): $line"
  }
  dict set base_slacks {*}$line
}
close $channel
if {![dict size $base_slacks]} {
  error "$::env(BASE_ENDPOINTS) lists no endpoint"
}
lassign [read_facts $::env(BASE_FACTS)] base_cells base_nets
lassign [layout_facts] eco_cells eco_nets

# Cells and nets of the ECO's worst path to an endpoint, clock paths of launch and capture included
proc path_objects {pin_name} {
  set pin [dict get $::endpoint_pins $pin_name]
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay $::check -group_path_count 100 -endpoint_path_count 1] {
    if {$path_end eq "NULL" || $path_end eq ""} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set pins [[$worst path] pins]
  set capture [$worst target_clk_path]
  if {$capture ne "NULL" && $capture ne ""} {
    lappend pins {*}[$capture pins]
  }
  set cells {}
  set nets {}
  # The timer gives a top-level port's pin no net and hands back NULL rather than an empty list (the
  # clock port starts every propagated path), so the port's net is looked up by the port's name
  foreach path_pin $pins {
    foreach cell [get_cells -quiet -of_objects $path_pin] {
      if {$cell ne "NULL" && [get_full_name $cell] ne ""} {
        lappend cells [get_full_name $cell]
      }
    }
    set net [get_nets -quiet -of_objects $path_pin]
    if {$net in {"" NULL}} {
      set net [get_nets -quiet [get_full_name $path_pin]]
    }
    if {$net ni {"" NULL}} {
      lappend nets [get_full_name $net]
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $nets]]
}

# Routing of some nets, as the DEF writes it after their pins, by the names that the timer gives them
proc net_routes {def_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set routes [dict create]
  set channel [open $def_file]
  set section ""
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} {
      set name ""
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> def_name]} {
      set name [string map {\\ {}} $def_name]
      if {![dict exists $wanted $name]} {
        set name ""
      }
    }
    if {$name eq ""} {
      continue
    }
    if {![dict exists $routes $name]} {
      dict set routes $name ""
      set routed 0
    }
    if {!$routed} {
      set start [string first + $line]
      if {$start < 0} {
        continue
      }
      set line [string range $line $start end]
      set routed 1
    }
    dict append routes $name $line \n
  }
  close $channel
  foreach name $names {
    if {![dict exists $routes $name]} {
      error "net $name is not in the NETS section of $def_file"
    }
  }
  return $routes
}

# Cause of a move, by the first rule that holds on the ECO's worst path. Cells and connections are
# judged here; a path left without a cause waits for its nets' routing.
proc cause {pin_name} {
  set objects [path_objects $pin_name]
  if {$objects eq ""} {
    return [list "not found" "the timer reports no $::check path to it"]
  }
  lassign $objects cells nets
  foreach cell $cells {
    if {![dict exists $::base_cells $cell]} {
      return [list "added cell" $cell]
    }
    if {[dict get $::base_cells $cell] ne [dict get $::eco_cells $cell]} {
      return [list "resized cell" "$cell [dict get $::base_cells $cell] to [dict get $::eco_cells $cell]"]
    }
  }
  foreach net $nets {
    if {![dict exists $::base_nets $net] || [lindex [dict get $::base_nets $net] 0] ne [lindex [dict get $::eco_nets $net] 0]} {
      return [list "net connections changed" $net]
    }
  }
  return [list routing $nets]
}

# Moved endpoints
set move $::env(MOVE_PS)
set rows {}
set compared 0
set only_base 0
set only_eco 0
foreach name [lsort -unique [concat [dict keys $base_slacks] [dict keys $slacks]]] {
  set before [expr {[dict exists $base_slacks $name] ? [dict get $base_slacks $name] : ""}]
  set after [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : ""}]
  if {$before ne "" && $after ne ""} {
    incr compared
    if {abs($after - $before) <= $move} {
      continue
    }
    lassign [cause $name] reason evidence
  } elseif {$after ne ""} {
    incr only_eco
    lassign [cause $name] reason evidence
  } else {
    incr only_base
    set reason "endpoint not in the ECO"
    if {[string first / $name] < 0} {
      set evidence "port no longer constrained"
    } elseif {[dict exists $eco_cells [file dirname $name]]} {
      set evidence "pin no longer constrained"
    } else {
      set evidence "cell removed"
    }
  }
  set delta [expr {$before ne "" && $after ne "" ? $after - $before : ""}]
  lappend rows [list $name $before $after $delta $reason $evidence]
}

# Paths with neither new cells nor new connections: a net whose routing text differs, else a net whose
# extracted capacitance differs with its own wires unchanged
set route_nets {}
foreach row $rows {
  if {[lindex $row 4] eq "routing"} {
    lappend route_nets {*}[lindex $row 5]
  }
}
set route_nets [lsort -unique $route_nets]
if {[llength $route_nets]} {
  set base_routes [net_routes $::env(BASE_DEF) $route_nets]
  set eco_routes [net_routes $::env(DEF) $route_nets]
}
set causes [dict create]
set rows [lmap row $rows {
  lassign $row name before after delta reason evidence
  if {$reason eq "routing"} {
    set nets $evidence
    set reason "not found"
    set evidence "path cells, connections and routing as in $::base_name"
    foreach net $nets {
      if {[dict get $base_routes $net] ne [dict get $eco_routes $net]} {
        set reason "path net rerouted"
        set evidence $net
        break
      }
    }
    if {$reason eq "not found"} {
      foreach net $nets {
        set capacitance_before [lindex [dict get $base_nets $net] 1]
        set capacitance_after [lindex [dict get $eco_nets $net] 1]
        if {abs($capacitance_after - $capacitance_before) > 0.0001} {
          set reason "rerouted neighbour wiring / parasitics"
          set evidence "$net $capacitance_before fF to $capacitance_after fF"
          break
        }
      }
    }
  }
  dict incr causes $reason
  list $name $before $after $delta $reason $evidence
}]

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set lines [list "$mode $corner, $check_name slack, endpoints moved by more than $move ps" \
  [format "%-56s %8s %8s %7s  %s" endpoint $base_name ECO change cause]]
foreach row [lsort -real -index 3 [lsearch -all -inline -not -index 3 $rows {}]] {
  lassign $row name before after delta reason evidence
  lappend lines [format "%-56s %8s %8s %7s  %s (%s)" $name [figure $before] [figure $after] [figure $delta] $reason $evidence]
}
foreach row [lsort -index 0 [lsearch -all -inline -index 3 $rows {}]] {
  lassign $row name before after delta reason evidence
  lappend lines [format "%-56s %8s %8s %7s  %s (%s)" $name [figure $before] [figure $after] - $reason $evidence]
}
lappend lines "Compared: $compared endpoints in both, [expr {[llength $rows] - $only_base - $only_eco}] moved,\
  $only_base only in $base_name, $only_eco only in the ECO"
set by_cause [lmap {reason count} $causes {expr {"$reason $count"}}]
lappend lines "By cause: [expr {[llength $by_cause] ? [join $by_cause {, }] : "none"}]"
lappend lines [format "Worst at %s: $base_name setup %.1f ps hold %.1f ps, ECO setup %.1f ps hold %.1f ps" $corner \
  $base_setup $base_hold $worst_setup $worst_hold]

set text [join $lines \n]
puts $text
set channel [open $::env(REPORT) w]
puts $channel $text
close $channel
