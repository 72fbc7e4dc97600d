# Deliberate bad input for the pin-table check (make check-pins-cases): a sed script applied to the
# routed DEF that makes the die 1 um wider, with every pin left where it was.
# Expect: outline table, Die: Width (um) is 255.846 in the DEF, 254.846 in the notes
s/^DIEAREA ( 0 0 ) ( 254846 160779 ) ;/DIEAREA ( 0 0 ) ( 255846 160779 ) ;/
