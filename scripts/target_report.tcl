# Clock and lane targets of the specification measured on a layout at one corner, printed as a table.
# Every miss, and every figure that cannot be measured, ends the run in an error.
#
# Environment: DEF (the layout), CORNER (SS or FF), SPEF (parasitics: read if the file exists, else
# extracted from the DEF's wires and written there), PARASITICS (extract, or placement for a layout
# without wires), REPORT (the table is also written there).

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
report_worst_slack -max

set period 1066.67
set rows {}
set missed {}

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
  set limit [expr {$low eq "" ? "at most $high" : "$low to $high"}]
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

# Insertion from the clock's pin and spread of a set of clock pins, from late arrivals. The delay of
# the driving cell that the constraints put outside the pin is not counted.
proc clock_figures {clock_port pins} {
  set start [arrival [sta::get_port_pin [get_ports $clock_port]] 1 rise]
  set late [lmap pin $pins {arrival $pin 1 rise}]
  return [list [expr {[tcl::mathfunc::max {*}$late] - $start}] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

# Transmit lanes: each data pin against its lane's forwarded clock. The clock's rising edge at the pin
# comes half a period after the launching core_clk edge, so the data-to-clock skew is the data arrival
# less that edge's arrival moved back by half a period, from late and early arrivals alike.
set fclk_rise {}
foreach lane {0 1 2 3} {
  set clock [sta::get_port_pin [get_ports tx_fclk$lane]]
  set skews {}
  foreach late {1 0} {
    set edge [expr {[arrival $clock $late rise] - $period / 2}]
    if {$late} {
      lappend fclk_rise [arrival $clock 1 rise]
    }
    set data [get_ports [list tx_valid$lane tx_data$lane* tx_check$lane* tx_side$lane*]]
    if {[llength $data] != 81} {
      error "transmit lane $lane has [llength $data] data pins, not 81"
    }
    foreach port $data {
      foreach data_edge {rise fall} {
        lappend skews [expr {[arrival [sta::get_port_pin $port] $late $data_edge] - $edge}]
      }
    }
  }
  row "tx$lane data-to-clock skew, least ps" [tcl::mathfunc::min {*}$skews] -130 130
  row "tx$lane data-to-clock skew, most ps" [tcl::mathfunc::max {*}$skews] -130 130
}
row "tx_fclk pin spread ps" [expr {[tcl::mathfunc::max {*}$fclk_rise] - [tcl::mathfunc::min {*}$fclk_rise]}] "" 100

# Receive lanes: insertion from the pin and spread at the capture flops
foreach lane {0 1 2 3} {
  lassign [clock_figures rx_fclk$lane [clock_pins "g_rx_lane\[$lane\].u_rx_lane.capture_*"]] insertion spread
  row "rx$lane capture insertion ps" $insertion "" 120
  row "rx$lane capture spread ps" $spread "" 20
}

# core_clk from the corner pin, at every register and SRAM that it clocks
set core_pins [get_pins -quiet [all_registers -clock core_clk -clock_pins]]
if {![llength $core_pins]} {
  error "no register clocked by core_clk"
}
lassign [clock_figures core_clk $core_pins] insertion spread
row "core_clk insertion ps ([llength $core_pins] sinks)" $insertion "" 350
row "core_clk skew ps" $spread "" 80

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
set lines [list [format "%-44s %10s %16s  %s" "target at $corner" figure limit verdict]]
foreach line $rows {
  lappend lines [format "%-44s %10s %16s  %s" {*}$line]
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
