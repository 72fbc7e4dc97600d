# Deliberate bad input for the pin-table check (make check-pins-cases): a sed script applied to the
# routed DEF that moves the core_clk pin from the south-west corner to 100 um along the south edge.
# The check must find that the integration notes no longer match the layout.
# Expect: differ from
/^    - core_clk + NET core_clk /,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 100000 /
