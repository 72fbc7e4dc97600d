# Hand-off views of the routed block, one step a session (HANDOFF_STEP), and their read-back check

set design rushlight_ctb
set views $::env(HANDOFF_DIR)
set spef $views/$design.spef
set step $::env(HANDOFF_STEP)
if {$step ni {layout model check}} {
  error "unknown hand-off step '$step', not layout, model or check"
}
if {$step ne "layout"} {
  set corner $::env(HANDOFF_CORNER)
  if {$corner ni {SS FF}} {
    error "unknown hand-off corner '$corner', not SS or FF"
  }
  set corner_libraries $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner])
}

# Abstract, netlist and parasitics. The platform has one set of extraction rules, so one SPEF serves
# both corners.
if {$step eq "layout"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Fill, taps and decaps, which have supply pins only, stay out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Timing model of the ports at one corner, in the functional mode, from that corner's stand-alone
# constraints. Their drivers on the inputs are left out, because the model would count the clock pin's
# driver into every arc. The model has a session of its own: with both corners loaded, the fast model
# gets the slow clock-to-output.
if {$step eq "model"} {
  define_corners $corner
  foreach library $corner_libraries {
    read_liberty -corner $corner $library
  }
  read_db $::env(RESULTS_DIR)/6_final.odb

  set channel [open $views/${design}_func_$corner.sdc]
  set kept ""
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {![regexp {^\s*set_driving_cell\s} $command]} {
        append kept $command
      }
      set command ""
    }
  }
  close $channel
  set constraints $::env(OBJECTS_DIR)/handoff_func_${corner}_without_drivers.sdc
  set channel [open $constraints w]
  puts -nonewline $channel $kept
  close $channel
  read_sdc $constraints
  read_spef $spef

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# Read-back of the views at one corner in one mode (HANDOFF_MODE), with the kit's cell views and nothing
# of the project's. It fails on a missing view, on a warning while the constraints are read (a
# constraint that matches nothing), and on an endpoint, input or output that they leave untimed. In the
# functional mode the abstract and the corner's model must also have exactly the netlist's ports, and
# the model must time the lane ports, the outputs and the register port's inputs against their clocks,
# and the forwarded clocks from core_clk. CHI input bits that nothing reads have no arcs. HANDOFF_CASE
# names constraints that are read after the mode's own, for the bad inputs in tests/cases.
if {$step eq "check"} {
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func shift}} {
    error "unknown hand-off mode '$mode', not func or shift"
  }
  set failures {}
  foreach suffix {.gds .lef .v .spef _SS.lib _FF.lib _func_SS.sdc _func_FF.sdc _shift_SS.sdc _shift_FF.sdc} {
    set file $views/$design$suffix
    if {![file exists $file] || [file size $file] == 0} {
      error "hand-off view $file is missing or empty"
    }
    puts [format "%-28s %12d bytes" [file tail $file] [file size $file]]
  }

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach library $corner_libraries {
    read_liberty $library
  }
  read_verilog $views/$design.v
  link_design $design
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  puts "netlist: [dict size $ports] ports"
  read_spef $spef

  # Constraints, with every message of the reader kept
  set constraints [list $views/${design}_${mode}_$corner.sdc]
  if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
    lappend constraints $::env(HANDOFF_CASE)
  }
  foreach file $constraints {
    utl::teeStringBegin
    set code [catch {read_sdc $file} message]
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning:|Error:).*$} $messages]
    if {$code} {
      lappend warnings $message
    }
    puts "constraints [file tail $file]: [llength $warnings] warnings"
    foreach warning $warnings {
      lappend failures "$mode $corner: a constraint matches nothing or is refused in [file tail $file]: $warning"
    }
  }

  # Untimed endpoints, inputs and outputs. The forwarded clock pins carry generated clocks and are no
  # data endpoints.
  set clock_outputs {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend clock_outputs [get_full_name $source]
      }
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
    -generated_clocks -multiple_clock
  set report [utl::teeStringEnd]
  set kind ""
  set found [dict create]
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count kind]} {
      dict set found $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      if {$item ni $clock_outputs} {
        dict lappend found $kind $item
      }
    } elseif {[string trim $line] ne ""} {
      lappend failures "$mode $corner: line of the setup check not understood: $line"
    }
  }
  dict for {kind items} $found {
    if {[llength $items]} {
      lappend failures "$mode $corner: [llength $items] $kind: [join [lrange $items 0 9]]"
    }
  }
  puts "setup check $mode $corner: [llength $clock_outputs] forwarded clock outputs left out,\
    [tcl::mathop::+ 0 {*}[lmap items [dict values $found] {llength $items}]] findings"
  puts [format "timing $mode $corner: worst setup slack %.2f ps, worst hold slack %.2f ps" \
    [worst_slack -max] [worst_slack -min]]

  # Pins of a view against the ports, by name and direction
  proc compare {view pins} {
    upvar ports ports failures failures
    set missing [lmap name [dict keys $ports] {
      if {[dict exists $pins $name]} continue
      set name
    }]
    set extra [lmap name [dict keys $pins] {
      if {[dict exists $ports $name]} continue
      set name
    }]
    set turned [lmap {name direction} $pins {
      if {![dict exists $ports $name] || [dict get $ports $name] eq $direction} continue
      set name
    }]
    puts "$view: [dict size $pins] pins, [llength $missing] ports missing, [llength $extra] extra,\
      [llength $turned] in the wrong direction"
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
      lappend failures "$view differs from the netlist: [lrange [concat $missing $extra $turned] 0 9]"
    }
  }

  # Each of the ports has an arc of each role from the clock
  proc require_arcs {ports clock roles} {
    upvar arcs arcs failures failures corner corner
    set lacking {}
    foreach port $ports {
      set name [get_full_name $port]
      set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
      foreach role $roles {
        if {[list $role $clock] ni $found} {
          lappend lacking "$name ($role)"
        }
      }
    }
    puts "$corner model: [llength $ports] ports with [join $roles {, }] from $clock, [llength $lacking] arcs missing"
    if {[llength $lacking]} {
      lappend failures "$corner model: [llength $lacking] arcs from $clock missing: [lrange $lacking 0 4]"
    }
  }

  if {$mode eq "func"} {
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "abstract has no macro $design"
    }
    set pins [dict create]
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set pins [$term getName] [string tolower [$term getIoType]]
      }
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "abstract: %.3f by %.3f um" [expr {double([$master getWidth]) / $dbu}] \
      [expr {double([$master getHeight]) / $dbu}]]
    compare abstract $pins

    read_liberty $views/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    set pins [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus] && [get_property $pin direction] in {input output}} {
        dict set pins [get_name $pin] [get_property $pin direction]
      }
    }
    compare "$corner model" $pins

    set arcs [dict create]
    set roles [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
      dict lappend arcs [get_name [$arc_set to]] [list [$arc_set role] $from]
      dict incr roles [$arc_set role]
    }
    puts "$corner model arcs: $roles"
    foreach lane {0 1 2 3} {
      require_arcs [get_ports "rx_valid$lane rx_data$lane* rx_check$lane* rx_side$lane*"] rx_fclk$lane {setup hold}
    }
    require_arcs [get_ports {tx_valid* tx_data* tx_check* tx_side*}] core_clk {{Reg Clk to Q}}
    require_arcs [get_ports tx_fclk*] core_clk combinational
    require_arcs [get_ports chi_* -filter "direction == output"] core_clk {{Reg Clk to Q}}
    require_arcs [get_ports {reg_ack reg_rdata*}] reg_clk {{Reg Clk to Q}}
    require_arcs [get_ports {reg_req reg_write reg_addr* reg_wdata*}] reg_clk {setup hold}
  }

  if {[llength $failures]} {
    puts [join [lmap failure $failures {string cat "FAIL: " $failure}] \n]
    error "hand-off check $mode $corner: [llength $failures] failures"
  }
  puts "PASS: hand-off views read back in $mode at $corner with the netlist's [dict size $ports] ports"
}
