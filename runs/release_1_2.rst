Release 1.2: the ECO lane_errors
================================

Release 1.2 adds one register, LANE_ERRORS at 0x002C, which tells software which receive lane had a
corrected or an uncorrectable error, and raises the register map revision in ID to 0x02 (interface
specification, section Register port). It is built as an ECO on the routed database of release 1.1:
1.1's RTL, testbench, constraints and layout scripts are unchanged, and ``make`` still rebuilds 1.1's
final DEF byte for byte. The change lives in ``eco/lane_errors/``: ``rtl.patch`` and ``tb.patch``,
which make applies to a copy of ``rtl/`` and ``tb/`` under ``build/lane_errors/src``, and the script
``eco.tcl``, which edits 1.1's routed database. Its sign-off configuration is
``signoff/rushlight_ctb_lane_errors.toml``.

The changed cones
-----------------

The patched RTL was synthesized with 1.1's synthesis settings and constraints (``make
lane-errors-synth``). The whole netlist differs from 1.1's by far more than the change (83,008 against
81,564 cells), because synthesis optimizes the whole design again, so the changed registers are found
by function, not by structure. ``eco/lane_errors/cone.py`` (``make lane-errors-cone``) drives the same
12,288 random values onto every register output, port and macro output of both netlists, matched by
name, with ``scan_en`` and ``scan_mode`` low. A register is changed if it is new or if its next state
(its clock gate's enable included) differs on any vector. 26 registers are changed: the 18 new flops
and ``u_regs.done_rdata[7:0]``, the read data of the register port, exactly the set that the patch
implies::

  Changed registers: 26 (18 new, 8 with a new next state)
  Cone: 468 logic cells, 486 with the new registers, 277 nets read from the routed design or new registers

The cone of a changed register is walked back through the new netlist from its D pin and stops at
register outputs, ports, macro pins, and any net whose values match a net of the 1.1 layout, which is
then read in place of being copied. The count is therefore 486 cells: 468 gates (196 of them AND2 of
the receive link's syndrome decode) and the 18 flops. The simulation that matches nets is not a proof.
A net matched by chance would make the ECO's netlist differ from the patched RTL, which sign-off's
``equiv`` (final netlist against the resynthesized one) and ``rtl`` (against the patched RTL) check.

The ECO
-------

``eco/lane_errors/eco.tcl`` (``make lane-errors-eco``) reads 1.1's ``5_route.odb`` and works in a build
folder of its own:

1. Fill comes out. The cones are copied in with the prefix ``lane_errors_eco_`` on their gates and nets,
   and each changed register's D pin is moved to its new cone. The 44 start cells left driving nothing
   (the gates of the old read mux of ``done_rdata[7:0]`` and one repair inverter behind them) are
   swept and listed by name.
2. Each new flop is the scan flop that 1.1's scan swap uses. It takes the clock leaf of a sibling
   register that the new netlist clocks from the same source and gate, and follows that sibling on its
   scan chain with ``scan_en`` on the same enable net:

   ====================================  ======================================  ==========================
   new flops                             clock and leaf                          sibling
   ====================================  ======================================  ==========================
   ``u_regs.u_port.command[44]``         ``reg_clk``, the command's clock gate   ``u_regs.u_port.command[43]``
   ``u_regs.access_select[11]``          ``core_clk``, the access's clock gate   ``u_regs.access_select[1]``
   ``u_regs.lane_errors[7:0]``           ``core_clk`` leaf 74                    ``u_regs.done``
   ``u_rx_link.event_lane_*[3:0]``       ``core_clk`` leaf 208                   ``u_rx_link.event_corrected``
   ====================================  ======================================  ==========================

3. Every start cell is locked and set dont_touch. Only new cells are placed and legalized, so no start
   cell moves or changes size. Setup and hold are repaired on the touched paths with new cells, at the
   flow's 5 ps hold margin. Each net whose pins changed loses its wires, and global and detailed
   routing run incrementally. Fill goes back, and ``5_route.odb`` is written, from which 1.1's final,
   GDS and hand-off targets run unchanged (``make lane-errors-final lane-errors-gds lane-errors-handoff``).

Two ECO runs from the same inputs gave the same final DEF (sha256 63b6e5b9...). The ECO takes about
40 seconds, and its final and GDS steps another 40.

Figures of the ECO, from its report (``build/lane_errors/reports/eco.txt``) and sign-off's frozen check:

======================================  ==================
cells added                             491 (cone 486; at most 972)
cells removed                           44
start cells resized                     0
start cells moved                       0
nets rerouted (sign-off's count)        917
new cells placed more than 12 rows      47, at most 26.5 um
from their first spot
======================================  ==================

The flow's own extraction after each step (worst slack, ps):

=====================  ==========  =========  ==========  =========
step                   SS setup    SS hold    FF setup    FF hold
=====================  ==========  =========  ==========  =========
1.1 start              +48.7       +16.1      +133.1      +5.1
after the edit         -1.5        +16.1      +133.1      +5.1
after repair           +49.1       +16.0      +133.1      +5.1
=====================  ==========  =========  ==========  =========

After the edit, before repair, the worst setup endpoint was
``u_coherence.u_tracker.g_entry[25].u_entry.phase[2]`` at -1.5 ps, a path outside the cones (see
Endpoints that moved). One repair round, on endpoints more than 10 ps below the start's worst setup
slack, brought the worst slack to +49.1 ps.

Scan chains
-----------

Four chains changed. The kit's scan flop passes its inverted output on, so a chain of odd length
inverts.

=======  ==========  =============  ==============  =======================
chain    clock       1.1 flops      1.2 flops       ``scan_out`` in 1.2
=======  ==========  =============  ==============  =======================
4        reg_clk     78             79              inverted (1.1: not)
7        core_clk    581            582             not inverted (1.1: inverted)
8        core_clk    581            589             inverted
30       core_clk    580            588             not inverted
=======  ==========  =============  ==============  =======================

Chains 8 and 30 are eight flops longer than the other ``core_clk`` chains, since each takes one group
of eight flops behind its sibling, and stay well under the specification's 700.

Frozen exceptions
-----------------

The frozen check compares the ECO's final DEF with 1.1's and keeps ports, pins, pin order, outline and
placement. Its first run on the ECO failed as expected, on the 44 removed start cells only
(``_087740_ (removed), _087741_ (removed), ... and 39 more``); those 44 names are the ``except`` list,
with the reason. No fill cell is listed, since fill is not compared.

Endpoints that moved
--------------------

``runs/slack_moves_1_2.txt`` (generated by ``scripts/slack_moves.tcl``, ``make lane-errors-slack-moves``)
times both final DEFs with the flow's extraction, func and shift, setup at SS and hold at FF, and lists
every endpoint whose worst slack moved by more than 5 ps, each with a cause: the first rule that holds
on the ECO's worst path (a cell that 1.1 lacks, a resized cell, a net with other pins than in 1.1, a net
with other wires, a net whose own wires are 1.1's but whose extracted capacitance differs)::

  func SS   50,655 compared, 865 moved (826 worse), 36 only in the ECO
            net connections changed 744, neighbour wiring 107, path net rerouted 4, added cell 46
  func FF   53 moved (1 worse): net connections changed 28, neighbour wiring 12, rerouted 5, added cell 43
  shift SS  12,242 compared, 3,394 moved (3,385 worse)
            net connections changed 3,375, neighbour wiring 11, path net rerouted 2, added cell 38
  shift FF  14 moved (none worse)

Every move leaves the worst slack of its mode and corner where 1.1 had it (func SS +65.6 against
+65.5 ps on this timer). The two large groups are new loads on existing nets:

- The largest setup losses, up to 79.9 ps (``u_rx_link.data[122]``, 707.0 to 627.1 ps of slack), are
  in the receive link. The copied cones read ``stage_syndrome[14]`` and ``[15]`` (nets ``_021057_``
  and ``_021058_``), which already drive about ten loads each, and the syndrome decode behind them
  slows. None of these paths comes within 400 ps of the clock.
- In shift, 2,998 of the 3,394 moves name net ``_053550_``, on which the ECO's repair hung an
  inverter to feed five cone cells. The tracker, snoop unit and counter paths behind it lose 9.3 or
  17.1 ps with more than 3.2 ns left.
- The hold moves are mostly gains: ``u_regs.access_select[0]/SI`` gains 28.3 ps at FF, and
  ``u_rx_link.stage_word[145]/SI`` gains 20.2 ps in shift, now fed by a new flop of the chain.

On this timer the shift hold reads -12.7 ps at FF in both layouts, at
``g_rx_lane[3].u_rx_lane.capture_word[66]``, against sign-off's +3.1 ps. The input delay of the lane
counts from the mean clock arrival at a reference register, and this script's timer picks a capture
flop (42.8 ps at FF) where sign-off picked a FIFO storage register (63.2 ps), so the input launches
about 20 ps earlier here. The figure is the same in both layouts and is not a 1.2 change; which
setting of sign-off's makes the other choice was not found.

Development runs
----------------

signoff-14 (14 of the run table) was ``make signoff LANE_ERRORS_SIGNOFF_ARGS=--record`` on commit
634d4c1. Its two sign-off runs were meant to go side by side, but both makes rewrote the synthesis
content stamp at once and the 1.1 run stopped before the sign-off command began; it was started again
by hand three minutes later. The machine then ran out of memory 56 minutes in (48.2 GB of 47 used,
with two other layout jobs beside the runs), and the kernel killed the ECO's sign-off command. 19 of
its checks had passed by then::

  PASS  lock, placement, size, grid, structure, design, frozen (6 of 6), electrical, parasitics,
        corners, slack (48 of 48), lvs, crossings, equiv (6 of 6), coverage, bench (20 of 20),
        macros, power, rtl (7 of 7)

The 1.1 configuration, now with its common settings in ``signoff/rushlight_ctb.common.toml``, gave
SIGNOFF PASS (29 checks, record 20 of 20) in 123 minutes, its timing audits taking 123 of their 240
minutes beside the other run. Every own step of both releases passed: 1.1's eleven, and for the ECO
``lane-errors-reports`` (every target row at SS and FF, with the transmit window, the clock insertion
and skew and the lane figures within 0.1 ps of 1.1's), ``lane-errors-scan-sim`` (40 chains),
``lane-errors-reset-check``, ``lane-errors-handoff`` (read-back func SS setup +48.65 ps against 1.1's
+48.69) and ``lane-errors-check-pins``. ``make signoff`` now calls the two sign-off commands directly,
so that no make checks the stamps twice at once.

signoff-15 ran the ECO configuration's design, bench, coverage, mutants, gatesim and faults checks
on the final testbench patch and planted faults (commit dcc66db, in a build of its own whose 1.1 and
ECO DEFs matched signoff-14's byte for byte), in 44 minutes::

  PASS  design       14 of 14 items passed
  PASS  bench        20 of 20 items passed
  PASS  coverage     3 of 3 items passed (lines 99.61%, branches 98.99%)
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed (28 of 30 and 20 of 20; survivors 5 and 10, as in 1.1)
  PASS  faults       9 of 9 items passed

The command's draw put no mutant into the logic that the patch changed, so the nine planted faults
stand for it: the lane order of the corrected bits, corrected and uncorrectable swapped, a clear of
every bit whatever the data, LANE_ERRORS without its reset, bit 5 missing from the read path, 0x002C
decoded from the low address byte, ``live`` dropped from the per-lane corrected event, the ID left
at 0x4354_4201, and the clear given priority over a set. Each fails the bench; the last one only
through the RTL's assertion, since from the ports a clear that wins looks like a correct clear one
cycle later. The twelve runs take 29.6 s together (1.1: about 23 s), within the 40 s budget.

signoff-16 was the ECO configuration's whole run with ``--record``, started at 21:19 on the docs
branch (commit 6b5920f or 8e08a3a, whose patches, configuration and scripts are those of 60df66b),
``make lane-errors-signoff-run`` (eight threads) in a build of its own. It was stopped 79 minutes
in, when the machine's session ended, with 23 checks passed and its timing audits, mutants and faults
still running, so it renewed no record. Its figures so far matched signoff-14's: func SS setup
+61.5 ps, hold +19.7 ps (func SS) and +3.1 ps (func FF, shift FF), static drop 2.87% and 2.54%,
workload power 0.101 W.

signoff-17 is the last development run: ``make signoff LANE_ERRORS_SIGNOFF_ARGS=--record`` on commit
60df66b, from an empty build folder, with nothing else running on the machine and its used memory
logged every 30 seconds. The sign-off command of each configuration started at 02:56 with six threads. Ten minutes in, the two
runs together used 46.6 GB of the machine's 47 (the python process of each sign-off run held 7 to 12 GB
and each of its timing sessions 2.4 to 3 GB), and at 03:05 the kernel killed the 1.1 run, whose
processes had been given the highest out-of-memory score so that the record run would survive. The
ECO's run went on alone and used at most 23.3 GB from 03:12 on (its process tree, sampled every 20
seconds). It ended at 05:01 (125 minutes) with::

  PASS  lock, size, placement, structure, grid, design, crossings, frozen (6 of 6), lvs, parasitics,
        electrical, slack (48 of 48), corners, macros, equiv, bench, rtl, coverage, power, routing, ir,
        gatesim, drc, mutants, exceptions, clocks, constrained, sdc, goals (7 of 7), faults (9 of 9)
  SIGNOFF PASS rushlight_ctb_lane_errors: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote the ECO's rows of ``runs/signoff.csv`` (18 figures). Its figures against signoff-13's 1.1:
setup func SS / TT / FF +61.5 / +137.1 / +142.5 ps (1.1: +61.4 / +137.1 / +142.5), shift +39.45 /
+180.4 / +258.0 ps (the same); hold func +19.7 / +11.1 / +3.1 ps and shift +13.7 / +8.2 / +3.1 ps
(1.1: +20.1 / +11.1 / +3.1 and +13.7 / +8.2 / +3.1); workload power at TT 101.28 mW (1.1: 101.25),
SRAMs 73.9 mW; static drop 2.87% on VDD and 2.54% on VSS (the same); 92,984 placed cells in
16,086.2 um2 (1.1: 92,537 in 16,041.6); 82,996 synthesized cells; coverage 99.61% of lines and 98.99%
of branches; mutants 28 of 30 and 20 of 20 (survivors 5 and 10); gatesim 24 of 24; the nine planted
faults each failed the bench, the clear priority through the assertion. The timing audit sessions
started 18 (func) and 26 (shift) minutes in and each ran about 80 minutes, ending 108 minutes in;
the planted faults took the last 17. The project's own
steps of that ``make signoff`` were not run: the make was stopped once the record was written, and
the release run runs them all. A test of one configuration's early checks alone at four threads
(size, placement, structure, grid, design, crossings, lvs, electrical, parasitics and slack, 22
minutes) used at most 9.8 GB, so ``make signoff`` now gives each of the two runs four threads.

Release run
-----------

signoff-18: ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of f7315aa under the project's
folder (so that the sign-off command compares the specification's lock) with an empty HOME and
nothing else running, started at 05:02 and ended at 08:55 (3 hours 52 minutes). Synthesis, layout and the
ECO took 12 minutes; both final DEFs are byte-identical to signoff-17's (1.1 sha256 e684504e...,
the ECO 63b6e5b9...). The two sign-off commands ran side by side with four threads each from 05:14:
1.1's until 07:29 (135 minutes), the ECO's until 08:07 (173 minutes), its planted faults in the last 22. Their
timing audits started later than at six threads, once other checks had freed a thread: 1.1's at
about 06:00, the ECO's at 06:18 (func) and 06:23 (shift), and with four audits at once each ran
81 to 89 minutes, against about 80 alone. Used memory peaked at 41.6 GB
(05:27, thirteen minutes into the sign-off commands), sampled every 20 seconds. The project's own steps took the last 48 minutes.
The verdicts::

  rushlight_ctb (1.1)
  PASS  lock         3 of 3 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 8090 s
  PASS  sdc          25 of 25 items passed, 8120 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rushlight_ctb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  rushlight_ctb_lane_errors (1.2)
  PASS  lock         2 of 2 items passed, 1 s
  PASS  frozen       6 of 6 items passed, 748 s
          note: placement: frozen.except allows 44 changes
  PASS  mutants      2 of 2 items passed, 7500 s
  PASS  sdc          25 of 25 items passed, 9034 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       9 of 9 items passed, 1332 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rushlight_ctb_lane_errors: 31 passed; not applicable: antenna, rebuilt, levels

Both reports say release true, with no check left out and no pending list. The main figures of each
equal its record run's: 1.1's signoff-13's, the ECO's signoff-17's (func SS setup +61.5 ps, hold
+3.1 ps at FF, 101.28 mW, drop 2.87% and 2.54%, 92,984 placed cells in 16,086.2 um2, coverage 99.61%
and 98.99%, mutants 28 of 30 and 20 of 20, gatesim 24 of 24, faults 9 of 9).

The project's own steps of the same ``make signoff``, all 18 passed: signoff-run,
lane-errors-signoff-run, reports, cell-kinds, scan-sim (40 chains, 23,959 scan flops), reset-check,
handoff (func SS read-back setup +48.69 ps), check-handoff-cases, check-pins, check-pins-cases,
check-cases, check-assertions, check-cases-layout, lane-errors-reports, lane-errors-scan-sim (40
chains, 23,977 scan flops, the 18 new ones among them), lane-errors-reset-check,
lane-errors-handoff (func SS read-back setup +48.65 ps, 102,302 slacks compared, none differs) and
lane-errors-check-pins. The run ended past the six-hour mark of its session: at four threads each
the sign-off commands took 41 (1.1) and 48 (ECO) minutes longer than the release run of 1.1 and the
record run of the ECO did alone.

What failed or went unchecked
-----------------------------

- The two sign-off runs side by side do not fit the machine at six threads each: signoff-14 ran out of
  memory with other jobs beside it, and signoff-17, alone on the machine, reached 46.6 GB of 47 and
  one run was killed. At four threads each they peaked at 41.6 GB (signoff-18), which leaves about
  6 GB, and took 3 hours 52 minutes with the build and the own steps.
- A lane reset with ``rx_fclk`` stopped, released before the clock returns, can leave the link
  waiting in about one phase in 16 (review row F11). It was found while testing 1.2, is in every
  release, and is not fixed by this ECO.
- A hand-made variant of the new logic that keeps the per-lane uncorrectable event flops through a
  reset (rather than losing their reset, which a reset of two or more cycles hides) survives the
  bench: it sets a LANE_ERRORS bit after a core reset only when the reset falls on a live
  uncorrectable beat 2 or 3 of READ_DATA, which no run times.

- The first ECO runs used a make include without a guard, whose inner make re-entered the netlist rule
  without end and started about 22,000 makes before they were stopped. The include's rules are now
  skipped in the inner make.
- ``make cell-kinds`` pairs routed cells with a synthesized netlist by name and cannot sort the ECO's
  cells, which keep 1.1's names against a new netlist. It is not run on the ECO; the ECO's report and
  the frozen check give the counts.
- The cone search is by simulation, not by proof; ``equiv`` and ``rtl`` decide.
- No start cell is resized, even where a larger cell would fit in place; this ECO did not need it.
