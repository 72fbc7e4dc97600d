# Deliberate bad input for the target report: the wire from its output buffer to tx_fclk1 given 150 ps,
# so that this forwarded clock leaves about 150 ps after the other three
# Expect: tx_fclk1 pin arrival ps; tx_fclk pin spread ps

set net [get_nets [[[[ord::get_db_block] findBTerm tx_fclk1] getNet] getName]]
set_assigned_delay -net -from [get_pins -of_objects $net -filter "direction == output"] \
  -to [sta::get_port_pin [get_ports tx_fclk1]] 150
