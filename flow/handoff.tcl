# Hand-off views of the routed block, one step a session (HANDOFF_STEP), and their read-back check

set design rushlight_ctb
set views $::env(HANDOFF_DIR)
set spef $views/$design.spef
set step $::env(HANDOFF_STEP)
if {$step ni {layout SS FF check}} {
  error "unknown hand-off step '$step', not layout, SS, FF or check"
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

# Timing model of the ports at one corner, in the functional mode. The constraints are read without
# the drivers on the inputs, because the model would count the clock pin's driver into every arc.
if {$step in {SS FF}} {
  define_corners $step
  foreach library $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $step]) {
    read_liberty -corner $step $library
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $spef

  set channel [open $::env(PROJECT_DIR)/constraints/rushlight_ctb_func.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
  close $channel
  set constraints $::env(OBJECTS_DIR)/handoff_func_without_drivers.sdc
  set channel [open $constraints w]
  puts $channel [join $lines \n]
  close $channel
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$step -cell_name $design $views/${design}_$step.lib
}

# Read-back: every view is there, and the abstract and both models have exactly the netlist's ports.
# The models must time the lane ports, the outputs and the register port's inputs against their clocks,
# and the forwarded clocks from core_clk. CHI input bits that nothing reads have no arcs.
if {$step eq "check"} {
  set failures {}
  foreach suffix {.gds .lef .v .spef _SS.lib _FF.lib _func.sdc _shift.sdc} {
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
  read_verilog $views/$design.v
  link_design $design
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  puts "netlist: [dict size $ports] ports"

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

  foreach corner {SS FF} {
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
    error "hand-off check: [llength $failures] failures"
  }
  puts "PASS: hand-off views read back with the netlist's [dict size $ports] ports"
}
