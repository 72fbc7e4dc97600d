# Shift pass of a layout that the ECO stage makes afresh. The flow repairs func only, and a new
# placement can leave the lane reset paths of shift below zero, which 1.1's placement did not come
# near. One session a step: repair (the routed database timed in shift, and below the goal repaired
# by new buffers alone, with every other cell locked and dont_touch) and func (the result timed in
# func again). The database is written only when the repair changed it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/eco_procs.tcl

set step $::env(LAYOUT_SHIFT_STEP)
set report [open $::env(LAYOUT_SHIFT_REPORT) a]
read_db $::env(RESULTS_DIR)/5_route.odb
if {$step eq "func"} {
  read_sdc $::env(RESULTS_DIR)/5_route.sdc
} elseif {$step eq "repair"} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SHIFT_SDC)
} else {
  error "unknown LAYOUT_SHIFT_STEP '$step'"
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract layout_shift_$step

# The setup goal keeps a margin above zero for this timer's reading, hold keeps the flow's margin
set setup_goal $::env(LAYOUT_SHIFT_SETUP_GOAL)
set hold_goal $::env(HOLD_SLACK_MARGIN)
if {$step eq "func"} {
  timing_line func "after the shift pass"
  close $report
  exit
}

timing_line shift before
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
if {[worst_slack -max] >= $setup_goal && [worst_slack -min] >= $hold_goal} {
  note [format "shift, nothing below the goals (setup %.1f ps, hold %.1f ps)" $setup_goal $hold_goal]
  close $report
  exit
}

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

set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $start [$inst getName]]} {
    incr added
  }
}
note "Shift repair: $added cells added, [dict size $touched] nets rerouted"
extract layout_shift_after
timing_line shift after
if {[worst_slack -max] < $setup_goal || [worst_slack -min] < $hold_goal} {
  note [format "Unmet: shift worst setup %.1f ps against %.1f ps, worst hold %.1f ps against %.1f ps" \
    [worst_slack -max] $setup_goal [worst_slack -min] $hold_goal]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $report
