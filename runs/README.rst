Runs
====

``runs.csv`` lists every run that decided something, one row each, and names the record that tells what
was seen and what changed. The figures mean:

============  ==============================================================================================
column        meaning
============  ==============================================================================================
wns_ps        worst setup slack at the slow corner: for synthesis the margin of its own layout estimate,
              for placement with ideal clocks, for the clock tree with the tree propagated, both on
              placement parasitics
tns_ps        total negative setup slack at the slow corner
hold_ps       worst hold slack at the fast corner (ideal clocks before the tree)
overflow      final overflow of global placement
drc           router violations, once the design is routed
area_um2      standard cells and SRAMs; for synthesis with the SRAMs' Liberty areas
cells         standard cells without taps
============  ==============================================================================================

Runs on the RTL as it stood at the time; the RTL changed between many of them, which the records say
where it matters. Only the routed rows (route-1, eco-1) rest on extracted wires, by openroad's own extraction; nothing here is signed off.
