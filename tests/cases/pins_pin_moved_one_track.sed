# Deliberate bad input for the pin-table check (make check-pins-cases): a sed script applied to the
# routed DEF that moves chi_rxdat_flit[101], in the middle of its group on the west edge, one M4 track
# (48 nm) north. Only the shape digest of its group can see this.
# Expect: shape digest table, CHI ``chi_rxdat_*``: Digest is
/^    - chi_rxdat_flit\[101\] + NET /,/FIXED/ s/FIXED ( 42 95772 ) N/FIXED ( 42 95820 ) N/
