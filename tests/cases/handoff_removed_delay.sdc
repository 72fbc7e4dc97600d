# Deliberate bad input for the hand-off read-back: the output delay of one scan output removed, which
# leaves that output untimed. It is read after the scan shift constraints at SS.
# Mode: shift
# Expect: unconstrained endpoints: scan_out[7]
unset_output_delay -clock core_clk [get_ports {scan_out[7]}]
