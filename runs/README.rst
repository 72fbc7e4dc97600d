Runs
====

``releases.rst`` gives every release with its commit, release run and verdict, its targets and
figures, and its known weaknesses.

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

Two tables here are generated and must not be edited: ``unit_size.txt`` (``make unit-size``, run
synth-11) counts the synthesized cells, registers and area by top-level unit, and ``cell_kinds.txt``
(``make cell-kinds``, run route-6) sorts the cells that layout added, removed and changed by kind.
``cell_kinds_1_0.txt`` is the same count on the release 1.0 layout (run route-8, a rebuild of 1.0.1,
whose final DEF is byte-identical to 1.0's), the baseline of release 1.1, and ``hold_reading_1_0.txt``
(``make hold-reading``, the same run) sorts its hold buffers by the hold slack that their paths would
have without them. ``cell_kinds_1_1.txt`` and ``hold_reading_1_1.txt`` are the same two tables on the
release 1.1 layout (build int5).
``slack_moves_1_2.txt`` (``make -j2 lane-errors-slack-moves``) lists every endpoint whose worst slack
moved by more than 5 ps between the release 1.1 layout and the ECO lane_errors, in both modes, with
the cause found on the ECO's worst path. Its sessions pick the lane inputs' reference register
differently from sign-off (a capture flop, about 20 ps earlier at FF than sign-off's FIFO storage
register), so their shift hold slacks at the receive inputs read about 16 ps lower than sign-off's.
``cell_kinds_1_4.txt`` (``make port-fixes-cell-kinds``, run reports-pf-2) sorts the cells of release
1.4's afresh layout against its own synthesized netlist, as ``cell_kinds_1_1.txt`` does for 1.1.
``slack_moves_1_3.txt`` (``make -j2 lane-restart-slack-moves``, run slack-lr-3) is the same list
between the release 1.2 layout and the ECO lane_restart, and ``cell_kinds_1_3.txt`` (``make
lane-restart-cell-kinds``) sorts that ECO's cells against 1.2's layout, as ``cell_kinds_1_2.txt``
(``make lane-errors-cell-kinds``) does for lane_errors against 1.1's.

Runs on the RTL as it stood at the time; the RTL changed between many of them, which the records say
where it matters. The routed rows (route-*, eco-1, exp-*) rest on extracted wires, by the flow's own
extraction, and the sign-off rows on sign-off's; those give the worst slack over both modes and all
corners, and the cell area without the SRAMs. Runs exp-1 and exp-2 were built in a separate folder to
judge a change before it was committed, and so were hold-1, route-9, lanes-1, lanes-2 and int3 to
int5 of release 1.1 (int5 is the 1.1 layout). The release runs signoff-9 (release 1.0), signoff-11
(release 1.0.1, the same layout) and signoff-13 (release 1.1, int5's layout rebuilt byte for byte
from a clean clone of 8ee5851) are signed off. The rows of release 1.2's ECO lane_errors (eco-le-1,
signoff-14 to signoff-17) are development runs on the ECO's layout, and signoff-18 (a clean clone of
f7315aa) is its release run, which signed off both 1.1 and 1.2. All are recorded in Release 1.2,
and 1.2 is the current signed-off release.
