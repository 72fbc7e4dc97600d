# Stand-alone hand-off constraints of one mode at one corner (HANDOFF_MODE, HANDOFF_CORNER), written from
# the project's constraints as they act on the routed database (HANDOFF_STEP=constraints), and then held
# against them (HANDOFF_STEP=compare).
#
# The project's constraints are run statement by statement, and every constraint command that a statement
# issues is recorded with its arguments as the timer received them: loops unrolled, variables read and
# objects found. Each is written back with its objects named, in the order and under the comments of the
# source file. A port delay that counts from a clock's mean arrival (a reference register) becomes a
# plain number at this corner. The slack of every endpoint under the project's constraints is kept,
# and the comparison times the block again under the written file alone.

set design rushlight_ctb
set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$step ni {constraints compare} || $mode ni {func shift} || $corner ni {SS FF}} {
  error "hand-off constraints: unknown step '$step', mode '$mode' or corner '$corner'"
}
set source_name constraints/${design}_$mode.sdc
set target $views/${design}_${mode}_$corner.sdc
set slack_file $::env(OBJECTS_DIR)/handoff_slack_${mode}_$corner.txt

# Routed block at the corner, with the hand-off parasitics
define_corners $corner
foreach library $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Worst setup and hold slack in ps at every endpoint (the data pins of registers and macros, and the
# ports), as {name {max min}}, with "-" where nothing is timed
proc endpoint_slacks {} {
  set found [dict create]
  foreach pin [concat [all_registers -data_pins] [lmap port [get_ports *] { sta::get_port_pin $port }]] {
    set slacks [lmap side {max min} {
      set slack [get_property $pin slack_$side]
      expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "-"}
    }]
    dict set found [get_full_name $pin] $slacks
  }
  return $found
}

# The written file alone, read with a case from tests/cases where one is named. Each endpoint must keep
# its slack under the project's constraints, but for the outputs timed against a reference register,
# which may lose up to that register's spread of arrivals (their reconvergence credit) and never gain.
if {$step eq "compare"} {
  read_sdc $target
  if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
    read_sdc $::env(HANDOFF_CASE)
  }
  read_spef $views/$design.spef

  set channel [open $slack_file]
  set reference [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name max min spread
    dict set reference $name [list $max $min $spread]
  }
  close $channel
  set here [endpoint_slacks]
  set differences {}
  set lowest 0.0
  set compared 0
  dict for {name slacks} $here {
    if {![dict exists $reference $name]} {
      lappend differences "$name: not in the project's timing"
      continue
    }
    lassign [dict get $reference $name] max min spread
    foreach was [list $max $min] now $slacks side {setup hold} {
      if {$was eq "-" || $now eq "-"} {
        if {$was ne $now} {
          lappend differences "$name $side: $was under the project's constraints, $now here"
        }
        continue
      }
      incr compared
      set change [expr {$now - $was}]
      set lowest [expr {min($lowest, $change)}]
      if {$change > 0.05 || $change < -$spread - 0.05} {
        lappend differences [format "%s %s: %.3f under the project's constraints, %.3f here" $name $side $was $now]
      }
    }
  }
  if {[dict size $reference] != [dict size $here]} {
    lappend differences "[dict size $reference] endpoints under the project's constraints, [dict size $here] here"
  }
  puts [format "Hand-off comparison %s %s: %d slacks compared, %d differ, outputs lower by up to %.2f ps" \
    $mode $corner $compared [llength $differences] [expr {-$lowest}]]
  if {[llength $differences]} {
    puts [join [lmap difference [lrange $differences 0 19] {string cat "FAIL: slack differs from the project's constraints: " $difference}] \n]
    error "hand-off constraints of $mode at $corner time the block differently from the project's"
  }
  exit
}
read_spef $views/$design.spef

# The source as comment lines, blank lines and complete statements
set items {}
set statement ""
set channel [open $::env(PROJECT_DIR)/$source_name]
foreach line [split [string trimright [read $channel]] \n] {
  if {$statement eq "" && [regexp {^\s*(#|$)} $line]} {
    lappend items [list text $line]
    continue
  }
  append statement $line \n
  if {[info complete $statement]} {
    lappend items [list statement $statement]
    set statement ""
  }
}
close $channel
if {$statement ne ""} {
  error "$source_name ends inside a statement"
}

namespace eval handoff {
  variable level -1
  variable commands {}
  variable references {}

  # Commands that set no constraint: Tcl itself, object queries and the sign-off command's port budget
  # procedures
  variable quiet {
    set unset incr append lappend list lindex lrange llength lsearch lsort lmap concat join split string dict
    array expr format scan regexp regsub info namespace proc rename return source variable global upvar
    foreach for while if switch catch error continue break puts
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs all_inputs
    all_outputs all_clocks all_registers current_design get_property get_full_name get_name
    at_mean_arrival mean_clock_arrival
  }

  # Constraint commands, written back
  variable constraints {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_driving_cell set_drive set_load set_input_transition set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_fanout set_max_capacitance group_path set_ideal_network
  }
}

# Statement-level commands only: the work inside procedures runs deeper
proc handoff::step {command operation} {
  variable level
  if {[info level] == $level} {
    variable commands
    lappend commands $command
  }
}

proc handoff::calibrate {command operation} {
  variable level [info level]
}

proc handoff::reference {command code result operation} {
  variable references
  if {$code == 0} {
    lappend references [lindex $command 1] $result
  }
}

proc handoff::evaluate {statement} {
  uplevel #0 $statement
}

trace add execution handoff::evaluate enterstep handoff::calibrate
handoff::evaluate {set ::handoff::probe 1}
trace remove execution handoff::evaluate enterstep handoff::calibrate

# Run the source, keeping what each statement set
set ::clock_tree_built 1
set ran {}
foreach item $items {
  lassign $item kind text
  if {$kind eq "text"} {
    lappend ran $item
    continue
  }
  set handoff::commands {}
  set handoff::references {}
  set budgets [expr {[info commands at_mean_arrival] ne ""}]
  trace add execution handoff::evaluate enterstep handoff::step
  if {$budgets} {
    trace add execution at_mean_arrival leave handoff::reference
  }
  if {[catch {handoff::evaluate $text} message]} {
    error "$source_name: $message\nin: [string trim $text]"
  }
  trace remove execution handoff::evaluate enterstep handoff::step
  if {$budgets} {
    trace remove execution at_mean_arrival leave handoff::reference
  }
  lappend ran [list statement $text $handoff::commands $handoff::references]
}
set_propagated_clock [all_clocks]

# Every load is counted only once the parasitics are read after set_load
read_spef $views/$design.spef

# Port names by direction, and the bits of each bus
foreach direction {input output} {
  set names($direction) [lsort -dictionary [lmap port [get_ports * -filter "direction == $direction"] {
    get_full_name $port
  }]]
}
set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

# An argument that holds only objects, as {kind names}, or "" for any other word
proc objects {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return ""
  }
  set kinds {}
  set found {}
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $element -> kind]} {
      return ""
    }
    dict set kinds $kind 1
    lappend found [expr {$kind in {Clock LibertyCell} ? [get_name $element] : [get_full_name $element]}]
  }
  if {[dict size $kinds] != 1} {
    error "an argument mixes objects of kinds [dict keys $kinds]"
  }
  return [list [dict keys $kinds] $found]
}

# The query that finds exactly these objects again
proc query {kind found} {
  global names bus_width
  set found [lsort -dictionary -unique $found]
  switch $kind {
    Port {
      foreach direction {input output} {
        if {$found eq $names($direction)} {
          return "\[all_${direction}s\]"
        }
      }
      set counts [dict create]
      foreach name $found {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
          dict incr counts $base
        }
      }
      set words {}
      foreach name $found {
        if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $counts $base] == [dict get $bus_width $base]} {
          if {"$base\[*\]" ni $words} {
            lappend words "$base\[*\]"
          }
        } else {
          lappend words $name
        }
      }
      return "\[get_ports {[join $words]}\]"
    }
    Clock { return "\[get_clocks {[join $found]}\]" }
    LibertyCell { return "\[get_lib_cells {[lmap name $found { string cat */ $name }]}\]" }
    Pin { return "\[get_pins {[join $found]}\]" }
    Instance { return "\[get_cells {[join $found]}\]" }
    Net { return "\[get_nets {[join $found]}\]" }
  }
  error "no query for objects of kind $kind"
}

# A port delay against a reference register as plain delays, one for each of -max and -min. An input
# adds the register's late arrival to its -max delay and the early one to its -min delay; an output
# takes the early arrival off its -max delay and the late one off its -min delay, as the timer pairs
# them.
proc resolve {name arguments} {
  global arrivals
  set options {}
  set words {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { lappend options -clock [lindex $arguments [incr index]] }
      -reference_pin { set pin [lindex $arguments [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -clock_fall { error "$name with -clock_fall against a reference register is not resolved" }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend words $word
        }
      }
    }
  }
  if {![info exists pin]} {
    return [list [list $name $arguments]]
  }
  lassign $words delay ports
  set pin_name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at reference register $pin_name"
  }
  dict set arrivals $pin_name [list $early $late]
  if {$name eq "set_output_delay"} {
    global spreads
    foreach port $ports {
      dict set spreads [get_full_name $port] [expr {$late - $early}]
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set resolved {}
  foreach side $sides {
    if {$name eq "set_input_delay"} {
      set value [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    lappend resolved [list $name [concat $options -$side [format %.2f $value] [list $ports]]]
  }
  return $resolved
}

# Commands as written: a name and its words, each {text WORD} or {objects KIND NAMES}
proc command_words {name arguments} {
  set words {}
  foreach word $arguments {
    set found [objects $word]
    if {$found eq ""} {
      lappend words [list text $word]
    } else {
      lappend words [list objects {*}$found]
    }
  }
  return [list $name $words]
}

# The earlier command of a statement that differs from this one only in its last port list, where no
# command between them names any of these ports, or -1
proc merge_target {written this} {
  lassign $this name words
  set last [lindex $words end]
  if {[lindex $last 0] ne "objects" || [lindex $last 1] ne "Port"} {
    return -1
  }
  set ports [lindex $last 2]
  for {set at [expr {[llength $written] - 1}]} {$at >= 0} {incr at -1} {
    lassign [lindex $written $at] other other_words
    if {$other eq $name && [lrange $other_words 0 end-1] eq [lrange $words 0 end-1]
        && [lindex $other_words end 0] eq "objects" && [lindex $other_words end 1] eq "Port"} {
      return $at
    }
    foreach word $other_words {
      if {[lindex $word 0] eq "objects" && [lindex $word 1] eq "Port"} {
        foreach port $ports {
          if {$port in [lindex $word 2]} {
            return -1
          }
        }
      }
    }
  }
  return -1
}

# One statement's commands, with those that differ only in their ports joined
proc statement_commands {recorded} {
  global source_name
  set written {}
  foreach command $recorded {
    set name [lindex $command 0]
    if {$name in $handoff::quiet || [regexp {^_[0-9a-f]+_p_} $name]} {
      continue
    }
    if {$name ni $handoff::constraints} {
      error "$source_name runs '$name', which the hand-off constraints do not know how to carry"
    }
    set arguments [lrange $command 1 end]
    if {$name in {set_input_delay set_output_delay}} {
      set parts [resolve $name $arguments]
    } elseif {"-reference_pin" in $arguments} {
      error "$name with -reference_pin is not resolved"
    } else {
      set parts [list [list $name $arguments]]
    }
    foreach part $parts {
      set this [command_words {*}$part]
      set at [merge_target $written $this]
      if {$at >= 0} {
        lset written $at 1 end 2 [concat [lindex $written $at 1 end 2] [lindex $this 1 end 2]]
      } else {
        lappend written $this
      }
      if {$name in {create_clock create_generated_clock}} {
        set at [lsearch -exact [lindex $part 1] -name]
        set clock [expr {$at >= 0 ? [lindex $part 1 $at+1] : [get_full_name [lindex $part 1 end 0]]}]
        lappend written [list set_propagated_clock [list [list objects Clock [list $clock]]]]
      }
    }
  }
  return [lmap command $written {
    lassign $command name words
    set text $name
    foreach word $words {
      if {[lindex $word 0] eq "text"} {
        append text " " [list [lindex $word 1]]
      } else {
        append text " " [query [lindex $word 1] [lindex $word 2]]
      }
    }
    wrap $text
  }]
}

# A command of more than 100 characters goes on over further lines, broken only between the names of
# a braced list
proc wrap {text} {
  set lines {}
  set line ""
  set depth 0
  foreach word [split $text " "] {
    if {$depth > 0 && [string length "$line $word"] > 100} {
      lappend lines $line
      set line "  $word"
    } else {
      append line [expr {$line eq "" ? "" : " "}] $word
    }
    incr depth [expr {[regexp -all {\{} $word] - [regexp -all {\}} $word]}]
  }
  lappend lines $line
  return [join $lines \n]
}

# A paragraph as comment lines of at most 100 characters
proc comment {paragraph} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $paragraph] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

# The file: a header, then the source's comments and its statements' commands in their order
set arrivals [dict create]
set spreads [dict create]
set resolutions {}
set lines {}
set started 0
foreach item $ran {
  if {[lindex $item 0] eq "text"} {
    if {$started} {
      lappend lines [lindex $item 1]
    }
    continue
  }
  set started 1
  lassign $item kind text recorded references
  lappend lines {*}[statement_commands $recorded]
  dict for {clock result} $references {
    set at [lsearch -exact $result -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival gave $clock no reference register, so the clock tree is not in the database"
    }
    set pin [lindex $result $at+1]
    lappend resolutions [list $clock [mean_clock_arrival $clock] [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {[llength $references]} {
    lappend lines {*}[comment "Resolved at $corner on the routed block's extracted parasitics, against the register whose\
      arrival is nearest each clock's mean (ps):"]
    foreach resolution $resolutions {
      lassign $resolution clock mean pin early late
      lappend lines [format "#   %-9s mean %7.2f  early %7.2f  late %7.2f  %s" $clock $mean $early $late $pin]
    }
    lappend lines {*}[comment "An input's -max delay adds that register's late arrival and its -min delay the early one.\
      An output's -max delay takes off the early arrival and its -min delay the late one. Outputs lose the\
      reconvergence credit of the clock path that they share with the register, at most its late less its early\
      arrival."]
    set resolutions {}
  }
}

set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set header [concat [list "# Rushlight-CTB $mode_name at $corner, stand-alone (times in ps, loads in fF)"] \
  [comment "Generated by flow/handoff_sdc.tcl from $source_name on the routed database and the hand-off\
    parasitics. Port delays include the clock arrival at $corner, so the file serves this netlist at this corner\
    only. The clocks are propagated through the built trees."] {""}]
set text [regsub -all {\n{3,}} [join [concat $header $lines] \n] "\n\n"]
set channel [open $target w]
puts $channel [string trim $text]
close $channel

# Slacks under the project's constraints, with the spread that an output may lose
set channel [open $slack_file w]
dict for {name slacks} [endpoint_slacks] {
  puts $channel [list $name {*}$slacks [expr {[dict exists $spreads $name] ? [dict get $spreads $name] : 0}]]
}
close $channel

puts "Hand-off constraints: [file tail $target], [llength [regexp -all -inline -line {^[a-z_]+ } $text]] commands"
dict for {pin times} $arrivals {
  puts [format "Hand-off constraints: reference %s early %.2f late %.2f" $pin {*}$times]
}
