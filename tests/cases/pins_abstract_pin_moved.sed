# Deliberate bad input for the pin-table check (make check-pins-cases): a sed script applied to the
# LEF abstract of make handoff that moves chi_rxdat_flit[101], in the middle of its group on the west
# edge, one M4 track (48 nm) north.
# View: lef
# Expect: shape digest table, CHI ``chi_rxdat_*``: Digest is
/^  PIN chi_rxdat_flit\[101\]$/,/^  END chi_rxdat_flit\[101\]$/ s/RECT  0 95\.76 0\.084 95\.784 ;/RECT  0 95.808 0.084 95.832 ;/
