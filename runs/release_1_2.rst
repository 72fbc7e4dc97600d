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

What failed or went unchecked
-----------------------------

- The first ECO runs used a make include without a guard, whose inner make re-entered the netlist rule
  without end and started about 22,000 makes before they were stopped. The include's rules are now
  skipped in the inner make.
- ``make cell-kinds`` pairs routed cells with a synthesized netlist by name and cannot sort the ECO's
  cells, which keep 1.1's names against a new netlist. It is not run on the ECO; the ECO's report and
  the frozen check give the counts.
- The cone search is by simulation, not by proof; ``equiv`` and ``rtl`` decide.
- No start cell is resized, even where a larger cell would fit in place; this ECO did not need it.
