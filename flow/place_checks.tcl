# Gate on the placed design: constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies stop the build; the DEF and netlist for the later checks are written last.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

# Every name or pattern in the constraints must find something, unless its query says -quiet
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query constraint_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [constraint_QUERY {*}$options $pattern]]} {
          error "constraint query QUERY $pattern matches nothing"
        }
      }
    }
    return [constraint_QUERY {*}$args]
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend failures "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename constraint_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers. A forwarded clock's output port carries its generated
# clock and no output delay, so it is no unconstrained endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set channel [open $report]
set unconstrained {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $clock_ports} {
    continue
  }
  lappend unconstrained $name
}
close $channel
if {[llength $unconstrained]} {
  lappend failures "check_setup: [llength $unconstrained] unconstrained or unclocked pins, such as [lindex $unconstrained 0] (see $report)"
}

# Macros: placed, fixed, upright, inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro [$inst getName] is not upright ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies: every supply pin on a net of its kind, and each grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      set open_example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are on no supply net of their kind, such as $open_example"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Slow-corner timing at placement, for the run records
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -corner slow

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placed design failed [llength $failures] checks"
}

write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
puts "Placed design passed its checks: $::env(PLACED_DEF)"
