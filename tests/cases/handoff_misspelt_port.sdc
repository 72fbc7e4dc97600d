# Deliberate bad input for the hand-off read-back: an input delay on a misspelt CHI port, which
# matches nothing. It is read after the functional constraints at SS.
# Mode: func
# Expect: a constraint matches nothing
# Expect: chi_rxreq_flti[3]
set_input_delay -clock core_clk -max 733 [get_ports {chi_rxreq_flti[3]}]
