# Deliberate bad input for the target report: the clock wire to one capture flop of receive lane 1
# given 40 ps, which spreads the lane's capture clock over twice its budget and takes its insertion past 120 ps
# Expect: rx1 capture insertion ps; rx1 capture spread ps

set clock_pin [get_pins {g_rx_lane[1].u_rx_lane.capture_word[17]$_DFF_P_/CLK}]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] \
  -to $clock_pin 40
