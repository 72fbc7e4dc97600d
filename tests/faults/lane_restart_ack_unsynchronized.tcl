# deliberate test bug: each lane's acknowledge skips the first stage of its synchronizer, in the
# final DEF of the ECO lane_restart, so that reset_seen reaches the rx_fclk flop that the done flag
# reads through logic alone (openroad -exit -no_init tests/faults/lane_restart_ack_unsynchronized.tcl)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
  fakeram_256x128.lef fakeregfile_64x64.lef} {
  read_lef $platform/lef/$lef
}
set def build/lane_restart/flow/rushlight_ctb_final.def
read_def $def
set block [ord::get_db_block]

# The second stage takes the first stage's data net
set moved 0
foreach lane {0 1 2 3} {
  set first ""
  set second ""
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_rx_lane\\\[$lane\\\].u_rx_lane.u_reset_ack_sync.sync_first*" $name]} {
      set first $inst
    } elseif {[string match "g_rx_lane\\\[$lane\\\].u_rx_lane.u_reset_ack_sync.sync_second*" $name]} {
      set second $inst
    }
  }
  if {$first eq "" || $second eq ""} {
    error "lane $lane: no acknowledge synchronizer in $def"
  }
  set data [[$first findITerm D] getNet]
  set pin [$second findITerm D]
  $pin disconnect
  $pin connect $data
  incr moved
}
puts "acknowledge synchronizer bypassed in $moved lanes"
write_def $def
