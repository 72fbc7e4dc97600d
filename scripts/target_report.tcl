# Clock and lane targets of the specification measured on a layout at one corner, printed as a table.
# Every miss, and every figure that cannot be measured, ends the run in an error.
#
# Environment: DEF (the layout), CORNER (SS or FF), SPEF (parasitics: read if the file exists, else
# extracted from the DEF's wires and written there), PARASITICS (extract, or placement for a layout
# without wires), REPORT (the table is also written there), and TARGET_CASE (optional, a bad input from
# tests/cases that must make the report fail).

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set corner_files [dict create SS {SS_nldm} FF {FF_nldm}]
if {![dict exists $corner_files $corner]} {
  error "unknown corner '$corner', not SS or FF"
}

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
read_sdc $::env(PROJECT_DIR)/constraints/rushlight_ctb_func.sdc
set_propagated_clock [all_clocks]

if {$::env(PARASITICS) eq "extract"} {
  if {![file exists $::env(SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  read_spef $::env(SPEF)

  # A cell moved after routing keeps pins that no wire reaches, and extraction passes that with a
  # warning at most, so the figures would come from the old wires. Every load must be in its net's
  # parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers.*} $annotation drivers count]} {
    error "parasitic annotation report not understood"
  }
  if {$count} {
    error "parasitics of $count nets miss some of their loads, so the layout has opens:\n$drivers"
  }
} elseif {$::env(PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  error "unknown parasitics '$::env(PARASITICS)', not extract or placement"
}

# Deliberate bad input, applied before the first timing update so that every figure sees it
set case ""
if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
  set case $::env(TARGET_CASE)
  puts "Bad-input case: $case"
  source $case
}
report_worst_slack -max

set period 1066.67
set rows {}
set missed {}

proc limit_text {value} {
  return [expr {$value == round($value) ? [format %.0f $value] : [format %.1f $value]}]
}

# One row of the table: target, figure, limit and the verdict
proc row {target figure low high} {
  upvar rows rows missed missed
  set verdict pass
  if {$figure eq "" || ![string is double $figure]} {
    set verdict "not measured"
    lappend missed $target
  } elseif {($low ne "" && $figure < $low) || ($high ne "" && $figure > $high)} {
    set verdict MISS
    lappend missed $target
  }
  set limit [expr {$low eq "" ? "at most [limit_text $high]" : "[limit_text $low] to [limit_text $high]"}]
  lappend rows [list $target [expr {[string is double -strict $figure] ? [format %.1f $figure] : "-"}] $limit $verdict]
}

# Arrival at a pin or port in ps, late or early, of one edge
proc arrival {object late edge} {
  set value [get_property $object arrival_[expr {$late ? "max" : "min"}]_$edge]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "no arrival at [get_full_name $object]"
  }
  return $value
}

# Clock pins of registers named by a pattern
proc clock_pins {pattern} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_clock"]
  if {![llength $pins]} {
    error "no clock pin of a register matches $pattern"
  }
  return $pins
}

# Insertion from the clock's pin and spread of a set of clock pins, from late arrivals. Arrivals count
# from the ideal edge at the pin, so the insertion includes the driving cell that the constraints put
# outside the pin (about 5 ps at SS), which errs on the safe side.
proc clock_figures {clock_port pins} {
  set start [arrival [sta::get_port_pin [get_ports $clock_port]] 1 rise]
  set late [lmap pin $pins {arrival $pin 1 rise}]
  return [list [expr {[tcl::mathfunc::max {*}$late] - $start}] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

# Transmit lanes: each data pin against its lane's forwarded clock, read from the timer's own checks of
# the pin window, so that the derates apply and the tree that data and clock share counts only once.
# Data leaves on a core_clk rising edge and tx_fclk rises half a period later. The latest data sets the
# setup check at that edge and the earliest data the hold check at the edge before, so with the output
# delay as margin:
#   latest skew = period / 2 - margin - setup slack
#   earliest skew = hold slack + margin - period / 2
# The 130 ps limit already leaves room for the clock uncertainty, so the checks are read without it.
set half_period [expr {$period / 2}]
foreach lane {0 1 2 3} {
  set_clock_uncertainty 0 [get_clocks tx_fclk$lane]
}

# Skew of every pin in a set, from the setup (max) or hold (min) check against one clock. The timer
# deletes its path ends at the next search, so each search is read out before the next one.
proc pin_skews {ports clock delay} {
  set half_period [expr {$::period / 2}]
  set skews [dict create]
  foreach path_end [find_timing_paths -to $ports -path_delay $delay -endpoint_path_count 1 \
                      -group_path_count [llength $ports]] {
    set pin [get_full_name [$path_end pin]]
    if {![$path_end is_output_delay] || [get_name [$path_end target_clk]] ne $clock} {
      error "$pin has no pin check against $clock"
    }
    set edge [sta::time_sta_ui [[$path_end target_clk_edge] time]]
    if {abs($edge - $half_period) > 0.1} {
      error "$clock rises at $edge ps, not half a core_clk period after the launch edge"
    }
    set slack [get_property $path_end slack]
    set margin [sta::time_sta_ui [$path_end margin]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "$pin has no $delay slack against $clock"
    }
    if {$delay eq "max"} {
      dict set skews $pin [expr {$half_period - $margin - $slack}]
    } else {
      dict set skews $pin [expr {$slack + $margin - $half_period}]
    }
  }
  if {[dict size $skews] != [llength $ports]} {
    error "[llength $ports] pins clocked by $clock, but [dict size $skews] $delay checks found"
  }
  return $skews
}

# The pin with the least or the most figure in a dict
proc extreme {figures which} {
  set best ""
  dict for {name figure} $figures {
    if {$best eq "" || ($which eq "least" ? $figure < $value : $figure > $value)} {
      set best $name
      set value $figure
    }
  }
  return [list $best $value]
}

set earliest_skews {}
set latest_skews {}
foreach lane {0 1 2 3} {
  set data [get_ports [list tx_valid$lane tx_data$lane* tx_check$lane* tx_side$lane*]]
  if {[llength $data] != 81} {
    error "transmit lane $lane has [llength $data] data pins, not 81"
  }
  lassign [extreme [pin_skews $data tx_fclk$lane min] least] pin figure
  row "tx$lane data-to-clock skew, earliest ps ($pin)" $figure -130 130
  lappend earliest_skews $figure
  lassign [extreme [pin_skews $data tx_fclk$lane max] most] pin figure
  row "tx$lane data-to-clock skew, latest ps ($pin)" $figure -130 130
  lappend latest_skews $figure
}

# Release 1.1 goal: every lane's window centred within 50 ps
row "tx data-to-clock skew, earliest of all lanes, goal ps" [tcl::mathfunc::min {*}$earliest_skews] -50 50
row "tx data-to-clock skew, latest of all lanes, goal ps" [tcl::mathfunc::max {*}$latest_skews] -50 50

# Forwarded clock pins: the rising edge at each pin after core_clk's falling edge, by late arrivals.
# Every pin must come within 100 ps of the earliest of the four.
set fclk_arrivals [lmap lane {0 1 2 3} {
  expr {[arrival [sta::get_port_pin [get_ports tx_fclk$lane]] 1 rise] - $half_period}
}]
set earliest_fclk [tcl::mathfunc::min {*}$fclk_arrivals]
foreach lane {0 1 2 3} figure $fclk_arrivals {
  row "tx_fclk$lane pin arrival ps" $figure "" [expr {$earliest_fclk + 100}]
}
row "tx_fclk pin spread ps" [expr {[tcl::mathfunc::max {*}$fclk_arrivals] - $earliest_fclk}] "" 100

# Receive lanes: insertion from the pin and spread at the capture flops
foreach lane {0 1 2 3} {
  lassign [clock_figures rx_fclk$lane [clock_pins "g_rx_lane\[$lane\].u_rx_lane.capture_*"]] insertion spread
  row "rx$lane capture insertion ps" $insertion "" 120
  row "rx$lane capture spread ps" $spread "" 20
}

# An ECO's new flops in each receive lane, clocked from the lane's tree: insertion against the capture
# flops' limit. Every pattern must match in every lane.
if {[info exists ::env(TARGET_NEW_FLOPS)] && [string trim $::env(TARGET_NEW_FLOPS)] ne ""} {
  foreach lane {0 1 2 3} {
    set pins {}
    foreach pattern $::env(TARGET_NEW_FLOPS) {
      lappend pins {*}[clock_pins "g_rx_lane\[$lane\].u_rx_lane.$pattern"]
    }
    lassign [clock_figures rx_fclk$lane $pins] insertion spread
    row "rx$lane new flops insertion ps ([llength $pins] flops)" $insertion "" 120
  }
}

# core_clk from the corner pin, at every register and SRAM that it clocks
set core_pins [get_pins -quiet [all_registers -clock core_clk -clock_pins]]
if {![llength $core_pins]} {
  error "no register clocked by core_clk"
}
lassign [clock_figures core_clk $core_pins] insertion spread
row "core_clk insertion ps ([llength $core_pins] sinks)" $insertion "" 350
row "core_clk skew ps" $spread "" 80

# Release 1.1 goal: the mean late arrival at the core_clk sinks within 10 ps of release 1.0's, by
# this report on the 1.0 layout (run route-8), since the port budgets count from the mean arrival
set start [arrival [sta::get_port_pin [get_ports core_clk]] 1 rise]
set total 0.0
foreach pin $core_pins {
  set total [expr {$total + [arrival $pin 1 rise] - $start}]
}
set release_mean [dict get {SS 279.4 FF 175.6} $corner]
row "core_clk mean arrival ps (1.0: [format %.1f $release_mean])" [expr {$total / [llength $core_pins]}] \
  [expr {$release_mean - 10}] [expr {$release_mean + 10}]

# Gray pointers: the bits of each pointer, from their launching flops to the first synchronizer stage,
# by late arrivals. Hold is not timed across the crossing, so there are no early arrivals to take.
proc bus_skew {from_pattern to_pattern} {
  set late {}
  foreach sink [get_cells $to_pattern] {
    if {![regexp {sync_first\\?\[(\d+)\\?\]} [get_full_name $sink] -> bit]} {
      error "no bit index in [get_full_name $sink]"
    }
    set source [get_cells [string map [list BIT $bit] $from_pattern]]
    if {[llength $source] != 1} {
      error "bit $bit of $from_pattern matches [llength $source] registers"
    }
    set path [find_timing_paths -from [get_pins -of_objects $source -filter "is_clock"] \
      -to [get_pins -of_objects $sink -filter "direction == input && !is_clock"] -path_delay max]
    if {![llength $path]} {
      error "no path from [get_full_name $source] to [get_full_name $sink]"
    }
    lappend late [get_property [lindex [get_property [lindex $path 0] points] end] arrival]
  }
  if {[llength $late] < 2} {
    error "pointer bus $to_pattern has [llength $late] bits"
  }
  return [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
}
foreach lane {0 1 2 3} {
  set base "g_rx_lane\[$lane\].u_rx_lane"
  row "rx$lane write pointer bit skew ps" \
    [bus_skew "$base.write_gray\[BIT\]*" "$base.u_write_pointer_sync.sync_first*"] "" 500
  row "rx$lane read pointer bit skew ps" \
    [bus_skew "$base.read_gray\[BIT\]*" "$base.u_read_pointer_sync.sync_first*"] "" 500
}

# SLVT share of the standard cells, taps and fill left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
row "SLVT share % ($cells cells)" [expr {$cells ? 100.0 * $slvt / $cells : ""}] "" 32

# Table
set title "target at $corner"
if {$case ne ""} {
  append title ", bad-input case [file tail $case]"
}
set lines [list $title [format "%-52s %10s %16s  %s" target figure limit verdict]]
foreach line $rows {
  lappend lines [format "%-52s %10s %16s  %s" {*}$line]
}
set text [join $lines \n]
puts $text
set channel [open $::env(REPORT) w]
puts $channel $text
close $channel
if {[llength $missed]} {
  error "target report at $corner: [llength $missed] of [llength $rows] targets missed or not measured:\
    [join $missed {; }]"
}
puts "PASS: every target met at $corner"
