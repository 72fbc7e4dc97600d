name,figure,value
rushlight_ctb,bench_mixed_cycles_per_line,8.079
rushlight_ctb,bench_read_cycles_per_line,4
rushlight_ctb,bench_round_trip_cycles,128
rushlight_ctb,bench_snoop_latency_cycles,7
rushlight_ctb,bench_write_cycles_per_line,4
rushlight_ctb,cell_area_um2,16041.6
rushlight_ctb,core_area_um2,39271.5
rushlight_ctb,die_area_um2,40973.9
rushlight_ctb,excepted_endpoints,10642
rushlight_ctb,exceptions,25
rushlight_ctb,hold_slack_ns,0.003078
rushlight_ctb,max_delays_ns,16.1333
rushlight_ctb,period_ns,1.06667
rushlight_ctb,power_mw,101.25
rushlight_ctb,setup_slack_ns,0.03945
rushlight_ctb,synth_cells,81552
rushlight_ctb,timed_endpoints,101347
rushlight_ctb,wire_length_um,1.13353e+06
rushlight_ctb_lane_errors,bench_mixed_cycles_per_line,8.079
rushlight_ctb_lane_errors,bench_read_cycles_per_line,4
rushlight_ctb_lane_errors,bench_round_trip_cycles,128
rushlight_ctb_lane_errors,bench_snoop_latency_cycles,7
rushlight_ctb_lane_errors,bench_write_cycles_per_line,4
rushlight_ctb_lane_errors,cell_area_um2,16086.2
rushlight_ctb_lane_errors,core_area_um2,39271.5
rushlight_ctb_lane_errors,die_area_um2,40973.9
rushlight_ctb_lane_errors,excepted_endpoints,10678
rushlight_ctb_lane_errors,exceptions,25
rushlight_ctb_lane_errors,hold_slack_ns,0.003082
rushlight_ctb_lane_errors,max_delays_ns,16.1333
rushlight_ctb_lane_errors,period_ns,1.06667
rushlight_ctb_lane_errors,power_mw,101.28
rushlight_ctb_lane_errors,setup_slack_ns,0.03945
rushlight_ctb_lane_errors,synth_cells,82996
rushlight_ctb_lane_errors,timed_endpoints,101419
rushlight_ctb_lane_errors,wire_length_um,1.13964e+06
rushlight_ctb_lane_restart,bench_mixed_cycles_per_line,8.073
rushlight_ctb_lane_restart,bench_read_cycles_per_line,4
rushlight_ctb_lane_restart,bench_round_trip_cycles,128
rushlight_ctb_lane_restart,bench_snoop_latency_cycles,7
rushlight_ctb_lane_restart,bench_write_cycles_per_line,4
rushlight_ctb_lane_restart,cell_area_um2,16093.4
rushlight_ctb_lane_restart,core_area_um2,39271.5
rushlight_ctb_lane_restart,die_area_um2,40973.9
rushlight_ctb_lane_restart,excepted_endpoints,10718
rushlight_ctb_lane_restart,exceptions,25
rushlight_ctb_lane_restart,hold_slack_ns,0.003082
rushlight_ctb_lane_restart,max_delays_ns,16.1333
rushlight_ctb_lane_restart,period_ns,1.06667
rushlight_ctb_lane_restart,power_mw,101.312
rushlight_ctb_lane_restart,setup_slack_ns,0.052369
rushlight_ctb_lane_restart,synth_cells,81965
rushlight_ctb_lane_restart,timed_endpoints,101459
rushlight_ctb_lane_restart,wire_length_um,1.14075e+06
rushlight_ctb_port_fixes,bench_mixed_cycles_per_line,8.084
rushlight_ctb_port_fixes,bench_read_cycles_per_line,4
rushlight_ctb_port_fixes,bench_round_trip_cycles,129
rushlight_ctb_port_fixes,bench_snoop_latency_cycles,7
rushlight_ctb_port_fixes,bench_write_cycles_per_line,4
rushlight_ctb_port_fixes,cell_area_um2,16183
rushlight_ctb_port_fixes,core_area_um2,39271.5
rushlight_ctb_port_fixes,die_area_um2,40973.9
rushlight_ctb_port_fixes,excepted_endpoints,12066
rushlight_ctb_port_fixes,exceptions,25
rushlight_ctb_port_fixes,hold_slack_ns,0.001325
rushlight_ctb_port_fixes,max_delays_ns,16.1333
rushlight_ctb_port_fixes,period_ns,1.06667
rushlight_ctb_port_fixes,power_mw,101.344
rushlight_ctb_port_fixes,setup_slack_ns,0.047353
rushlight_ctb_port_fixes,synth_cells,82991
rushlight_ctb_port_fixes,timed_endpoints,101719
rushlight_ctb_port_fixes,wire_length_um,1.22715e+06
