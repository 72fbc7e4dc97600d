# ECO on the routed database: timing at both corners from the extracted wires, hold buffers that the
# routed design no longer needs taken out, then the setup and hold misses that remain, and any port
# left without a buffer, repaired in place. Fill comes out around the repair, and only the nets whose
# pins changed lose their wires and are routed again; the rest of the routing stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/hold_trim.tcl

# Parasitics of the routed wires, for both corners
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Signal ports whose net meets logic with no buffer or inverter between: an input with another
# load, or an output driven by another cell. Timing repair before the ECO may rebuild a port buffer
# into the logic behind it, and sign-off's electrical check wants a buffer at every port. Clock
# ports, ports with no load, and scan_mode and scan_en, which case analysis holds in the functional
# mode, stay out.
proc is_buffer {inst} {
  return [regexp {^(BUFx|INVx|HB)} [[$inst getMaster] getName]]
}

proc unbuffered_ports {} {
  set clock_ports {}
  foreach port [get_ports -quiet {core_clk reg_clk rx_fclk* tx_fclk* scan_mode scan_en}] {
    lappend clock_ports [get_full_name $port]
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($direction eq "INPUT" && [$iterm isInputSignal] && ![is_buffer $inst])
          || ($direction eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer $inst])} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# A buffer at each such port, next to the driver for an input and before the port for an output,
# kept out of the timing repair that follows
proc buffer_ports_again {ports} {
  set index 0
  foreach name $ports {
    set port [get_ports $name]
    set net [get_nets -of_objects $port]
    if {[get_property $port direction] eq "input"} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net \
                    -buffer_name eco_input$index -net_name eco_input_net$index]
    } else {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $port] \
                    -buffer_name eco_output$index -net_name eco_output_net$index]
    }
    set_dont_touch $buffer
    puts "ECO: buffer [get_full_name $buffer] at port $name"
    incr index
  }
}

# Violations listed in a detailed route report
proc drc_markers {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Trim and repair in place, then route again only what changed
proc repair {hold_margin ports trim} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  set trimmed [expr {$trim ? [trim_hold_buffers] : {}}]
  buffer_ports_again $ports
  repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
  detailed_placement
  check_placement -verbose

  # Nets of every cell that is new, resized or moved lose their wires, and so do the nets that took
  # the loads of a removed hold buffer
  set changed 0
  set nets [dict create]
  foreach name $trimmed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $changed cells changed, [dict size $nets] nets to route again"

  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1

  # The incremental route can leave a few shorts that it gives up on. A second call starts from the
  # wires that the first one left and can open them, and extraction refuses any that remain.
  for {set call 2} {$call <= 3 && [drc_markers $drc_report] > 0} {incr call} {
    puts "ECO: [drc_markers $drc_report] route violations left, detailed route call $call"
    detailed_route -output_drc $drc_report -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

extract 5_4_eco_before
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "ECO: before, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# The repair keeps the flow's hold margin, which covers some of the difference between this
# extraction and sign-off's. Hold buffers are trimmed in the first two rounds only, so that the
# extraction after the last trim is always followed by a round that can repair what it missed.
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set ports [unbuffered_ports]
  set trim [expr {$round < 3 ? [llength [hold_trim_candidates]] : 0}]
  puts "ECO: round $round, $trim hold buffers to try, [llength $ports] ports without a buffer: $ports"
  if {$setup >= 0 && $hold >= $hold_margin && ![llength $ports] && !$trim} {
    puts "ECO: nothing to repair"
    break
  }
  repair $hold_margin $ports $trim
  extract 5_4_eco_round$round
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO: after round %d, worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
}
set ports [unbuffered_ports]
if {[llength $ports]} {
  error "ECO: ports still without a buffer: $ports"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
