# Deliberate bad input for the target report: the wire from its output buffer to tx_data2[17] given
# 200 ps, as a long detour would, so that this pin changes about 300 ps after lane 2's clock edge
# Expect: missed or not measured: tx2 data-to-clock skew, latest ps (tx_data2[17])

set net [get_nets [[[[ord::get_db_block] findBTerm {tx_data2[17]}] getNet] getName]]
set_assigned_delay -net -from [get_pins -of_objects $net -filter "direction == output"] \
  -to [sta::get_port_pin [get_ports {tx_data2[17]}]] 200
