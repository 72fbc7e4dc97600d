# Deliberate bad input for the hand-off comparison: the setup delay of the CHI request inputs moved
# off the figure that the reference register gives. It is read after the functional constraints at SS.
# Step: compare
# Mode: func
# Expect: slack differs from the project's constraints: u_chi_link.u_rxreq.flit_q
set_input_delay -clock core_clk -max 700 [get_ports {chi_rxreq_flit[*]}]
