# Shift pass of the functional ECO, one session a step, since a session holds the constraints of one
# mode. ECO_SHIFT_STEP: start (the start database, which sets the goal), edit (the database after the
# edit, before repair), repair (the ECO's database, repaired in shift where it falls below the goal),
# func (the same database timed in func again after a shift repair).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/eco_procs.tcl

set step $::env(ECO_SHIFT_STEP)
set eco_name $::env(ECO_NAME)
set goals [read_goals]
set report [open $::env(ECO_REPORT) a]

switch $step {
  start {
    read_db $::env(ECO_START_DIR)/5_route.odb
    set parasitics [dict get $goals parasitics_before]
  }
  edit {
    read_db $::env(RESULTS_DIR)/${eco_name}_edit.odb
    set parasitics [dict get $goals parasitics_edit]
  }
  repair - func {
    read_db $::env(RESULTS_DIR)/5_route.odb
    set parasitics [dict get $goals parasitics_after]
  }
  default {
    error "unknown ECO_SHIFT_STEP '$step'"
  }
}
set mode [expr {$step eq "func" ? "func" : "shift"}]
if {$mode eq "func"} {
  read_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SHIFT_SDC)
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_parasitics $parasitics
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Shift goals: setup as in func, ECO_SETUP_DROP below the start's own reading plus the guard. Hold
# keeps the flow's margin, or ECO_HOLD_ALLOWANCE below the start's reading where that is lower already.
# This timer counts the receive inputs' shift budget from another reference register than sign-off
# does and reads those endpoints below zero on the start, and rerouted neighbours move them by a
# picosecond or two without any change to their paths.
if {$step eq "start"} {
  set setup_goal [expr {[worst_slack -max] - $::env(ECO_SETUP_DROP) + $::env(ECO_SETUP_GUARD)}]
  set hold_goal [expr {min($hold_margin, [worst_slack -min] - $::env(ECO_HOLD_ALLOWANCE))}]
  write_goal shift_setup $setup_goal
  write_goal shift_hold $hold_goal
  note [format "shift, setup goal %.1f ps (start %.1f - %s + %s), hold goal %.1f ps" $setup_goal \
    [worst_slack -max] $::env(ECO_SETUP_DROP) $::env(ECO_SETUP_GUARD) $hold_goal]
  timing_line shift before
  exit
}
if {$mode eq "func"} {
  set setup_goal [dict get $goals func_setup]
  set hold_goal $hold_margin
} else {
  set setup_goal [dict get $goals shift_setup]
  set hold_goal [dict get $goals shift_hold]
}

if {$step eq "edit"} {
  timing_line shift "after the edit"
  report_checks -path_delay max -group_path_count 10 -format end
  exit
}

# Repair in shift: every cell of the ECO's database is locked and dont_touch, so that new buffers
# alone mend the shift paths and func keeps what its repair gave
if {$step eq "repair"} {
  timing_line shift "after func repair"
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  if {[worst_slack -max] < $setup_goal || [worst_slack -min] < $hold_goal} {
    remove_fillers
    set start [start_cells]
    set_start_dont_touch 1
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $setup_goal -hold_margin $hold_goal {*}$::env(HOLD_REPAIR_ARGS) -verbose
    place_new
    set touched [touched_nets {}]
    route_touched $touched
    set_start_dont_touch 0
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract ${eco_name}_shift
    write_goal parasitics_after ${eco_name}_shift

    # Figures against the ECO's start
    set first [dict create]
    set file [open $::env(RESULTS_DIR)/${eco_name}_start.txt]
    while {[gets $file line] >= 0} {
      dict set first [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller] || ![dict exists $first [$inst getName]]} {
        continue
      }
      if {[$inst getLocation] ne [lindex [dict get $first [$inst getName]] 1]} {
        incr moved
        note "  moved start cell [$inst getName]"
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isFiller] && ![dict exists $start [$inst getName]]} {
        incr added
      }
    }
    note "Shift repair: $added cells added, [dict size $touched] nets rerouted, start cells moved: $moved"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    close [open $::env(RESULTS_DIR)/${eco_name}_shift_repaired w]
    if {$moved} {
      error "ECO: $moved start cells moved"
    }
  }
}

timing_line $mode after
if {[worst_slack -max] < $setup_goal || [worst_slack -min] < $hold_goal} {
  note [format "Unmet: %s worst setup %.1f ps against %.1f ps, worst hold %.1f ps against %.1f ps" $mode \
    [worst_slack -max] $setup_goal [worst_slack -min] $hold_goal]
}
close $report
