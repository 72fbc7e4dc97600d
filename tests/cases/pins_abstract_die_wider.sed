# Deliberate bad input for the pin-table check (make check-pins-cases): a sed script applied to the
# LEF abstract of make handoff that makes the macro 1 um wider, with every pin left where it was.
# View: lef
# Expect: outline table, Die: Width (um) is 255.846 in the LEF, 254.846 in the notes
s/^  SIZE 254\.846 BY 160\.779 ;/  SIZE 255.846 BY 160.779 ;/
