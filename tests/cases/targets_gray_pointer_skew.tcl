# Deliberate bad input for the target report: bit 1 of receive lane 2's write pointer given a 600 ps
# wire into its first synchronizer stage, past the pointer's 500 ps bit-to-bit budget
# Expect: missed or not measured: rx2 write pointer bit skew ps

set data_pin [get_pins {g_rx_lane[2].u_rx_lane.u_write_pointer_sync.sync_first[1]$_DFF_P_/D}]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"] \
  -to $data_pin 600
