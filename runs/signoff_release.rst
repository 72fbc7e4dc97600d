Release runs
============

Whole sign-off runs made for release 1.0, each from a clean clone of the commit named, with an empty
HOME, by ``make signoff`` (the layout rebuilt from the committed files, the sign-off command, and the
project's own checks and their bad-input cases). The sign-off command refuses ``--record`` together
with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"),
so the record is renewed by a run of its own on the same layout before each release run, and the
release run then compares every main figure with it.

signoff-5: record on fb7bb2f
----------------------------

``make signoff SIGNOFF_ARGS="--record --release"`` stopped at once with the message above (SIGNOFF
ERROR), and the project's own steps of that ``make signoff`` all passed on the rebuilt layout (target
reports, scan shift simulation, reset check, hand-off views, the pin tables and every bad-input
case). ``signoff run --only bench,power --record`` on that layout then renewed the two figures that
the new bench moves: the mixed figure from 8.104 to 8.079 cycles per line and the workload's power
from 101.666 to 101.609 mW. Committed as 2db4e13.

signoff-6: release run on 2db4e13
---------------------------------

``make signoff SIGNOFF_ARGS=--release``; the layout took 4 minutes and the sign-off command 58, most
of them in its timing audit, which ran beside the other checks. The verdict::

  FAIL  gatesim      22 of 24 items passed, 1538 s
        fail synth/test=reset_link: fails from seed2: BENCH FAIL at 6511.661 ns, core cycle 6109: READ
             of line 0x00000f3d4 while dirty data of sector 1 is still on its way upstream
        fail final/test=reset_link: fails from seed2: (the same)
  SIGNOFF FAIL rushlight_ctb (not signed off): 28 passed; failed: gatesim; not applicable: frozen,
  antenna, rebuilt, levels, faults

Every other check passed, the record among them (20 of 20 figures within 2%), and mutants caught 28
of 30 and 20 of 20. The project's own steps of this run were stopped after the sign-off command had
ended, to free the machine for the next run; they had passed in signoff-5 on the same layout.

Diagnosis. The RTL bench fails the same way when given the gate-level run's seed
(``+verilator+seed+2``); sign-off's bench check runs seed 1 only. A trace of reset_link from seed 2
shows the sequence: a ReadNoSnp of sector 0 of line 0xf3d4 takes entry 7 and its READ goes upstream;
the accelerator's READ_DATA is in the receive pipeline when the link reset starts; the entry clears
``read_sent`` at the reset start and requests its READ again, and the control register loads that
READ while the link is down; the data then arrives, the entry answers the requester and is released,
and a WriteNoSnpFull of sector 1 of the same line takes entry 7. At link up the stale READ goes out
with ID 7 while the write's data is still to go upstream, which the bench's check catches. The
accelerator answers it, and that answer could reach whatever request holds entry 7 by then.

Fix (commit 5651736, RTL, with this failing test as its reason): READs load into the upstream control
register only while the link is up, so a READ is requested again only by an entry still without data.
All 12 bench runs pass on seeds 1 to 6 from random starts (72 of 72), reset_link from seed 2 among
them. The design review lists it as F9.

signoff-7: record on 5651736
----------------------------

The RTL change moves the layout. ``make final gds`` on a clean clone of 5651736, then ``signoff run
--only bench,power,slack,size,routing,placement --record`` (12 minutes) renewed the record:

=====================  =============  =============
figure                 2db4e13        5651736
=====================  =============  =============
synthesized cells      81,448         81,552
placed cells           99,186         99,598
die area, um2          40,958.5       40,973.9
setup slack, ps        +38.4          +40.1
hold slack, ps         +6.8           +6.9
power, mW              101.609        101.989
wire length, mm        1,024.0        1,030.0
=====================  =============  =============

Committed as 7c7ffb6, the release candidate.

signoff-8: release run on 7c7ffb6
---------------------------------

``make signoff SIGNOFF_ARGS=--release``, stopped after 31 minutes of the sign-off command, once gatesim
and mutants had given their verdicts, with its timing audit (clocks, sdc, constrained, exceptions)
unfinished; those four and the record therefore have no verdict from this run. Until then::

  FAIL  electrical   12 of 13 items passed, 427 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: chi_rxdat_flitv
  PASS  gatesim      24 of 24 items passed, 1426 s
  PASS  mutants      2 of 2 items passed, 1840 s   (28 of 30 and 20 of 20; survivors 5 and 10)

and lock, placement, size, structure, grid, design, crossings, equiv, lvs, parasitics, corners, slack,
coverage, bench, macros, rtl, power, ir, routing, drc and goals passed. gatesim passing on both netlists
confirms the READ fix on the gate-level runs that failed in signoff-6.

Diagnosis. The RTL change moved the layout, and the flow's timing repair rebuilt the input buffer of
``chi_rxdat_flitv`` into the AND2 behind it (``remap11971``), so the port met logic directly. Fix
(commit f4b9784, flow): the ECO on the routed database finds every signal port whose net meets a cell
that is not a buffer or inverter, inserts a buffer that the following repair may not touch, routes it
with the other changed nets, and stops with an error if such a port remains. On the layout of 5651736
it buffered ``chi_rxdat_flitv`` alone, and ``signoff run --only
electrical,slack,routing,size,placement`` then passed with the same main figures as the record of
signoff-7 (setup +40.1 ps, hold +6.9 ps), so the record stands.

signoff-9: release run on 23bfb75
---------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 23bfb75 (the fixes above and the
integration notes' pin tables of the new layout) with an empty HOME, started at 01:37 and ended at
02:48 (70 minutes): layout 3 minutes, the sign-off command 54 minutes (most of them in its timing audit), the project's
own steps the rest. The layout is byte-for-byte the DEF that signoff-7's clone gave with the ECO of
f4b9784. The sign-off command's verdict::

  PASS  lock, placement, size, structure, grid, design, crossings, equiv, coverage, lvs, macros,
        bench, parasitics, electrical, slack, corners, rtl, power, ir, routing, gatesim, drc, mutants,
        clocks, exceptions, constrained, sdc, goals, record
  PASS  mutants      2 of 2 items passed, 1580 s   (28 of 30 and 20 of 20; survivors 5 and 10)
  PASS  gatesim      24 of 24 items passed, 1358 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rushlight_ctb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures: setup slack +40.1 ps (func, SS, a transmit output), hold slack +6.9 ps (FF), static
drop 2.874% (VDD) and 2.542% (VSS), 102.0 mW on the workload at TT, 81,552 synthesized and 99,599
placed cells, die 254.846 x 160.779 um (40,973.9 um2), 0 router and 0 DRC violations on the 89 of
442 windows that the deck samples (67,392 markers in the 15 rules that stock blocks break too),
LVS 0 opens of 102,273 nets and 0 shorts, coverage 99.61% of lines and 98.98% of branches.

The project's own steps of the same ``make signoff``::

  signoff-run: pass            reports: pass (SS and FF tables, every row)
  scan-sim: pass               (40 chains, 23,959 scan flops, 2,801 shifts)
  reset-check: pass            (the RTL and the final netlist)
  handoff: pass                (four stand-alone constraint files timed against the project's,
                                each mode at each corner read back with 1,760 ports)
  check-handoff-cases: pass    check-pins: pass             check-pins-cases: pass
  check-cases: pass            check-assertions: pass       check-cases-layout: pass

Each bad-input case failed its check with the expected message.

The per-lane target report of this run (``make reports``), excerpt::

  target at SS                                             figure            limit  verdict
  tx0 data-to-clock skew, earliest ps (tx_data0[2])          64.7      -130 to 130  pass
  tx1 data-to-clock skew, latest ps (tx_data1[22])          112.6      -130 to 130  pass
  tx3 data-to-clock skew, earliest ps (tx_side3[0])          61.8      -130 to 130  pass
  tx_fclk0 pin arrival ps                                   343.4    at most 427.4  pass
  tx_fclk3 pin arrival ps                                   327.4    at most 427.4  pass
  tx_fclk pin spread ps                                      16.0      at most 100  pass
  rx2 capture insertion ps                                   60.5      at most 120  pass
  rx0 capture spread ps                                       3.2       at most 20  pass
  core_clk insertion ps (20383 sinks)                       311.6      at most 350  pass
  core_clk skew ps                                           51.5       at most 80  pass
  rx2 read pointer bit skew ps                               89.4      at most 500  pass
  SLVT share % (99306 cells)                                  6.0       at most 32  pass

  target at FF                                             figure            limit  verdict
  tx3 data-to-clock skew, earliest ps (tx_side3[0])          28.8      -130 to 130  pass
  tx1 data-to-clock skew, latest ps (tx_data1[46])           56.3      -130 to 130  pass
  tx_fclk pin spread ps                                       5.5      at most 100  pass
  rx2 capture insertion ps                                   35.0      at most 120  pass
  rx0 capture spread ps                                       3.6       at most 20  pass
  core_clk insertion ps (20383 sinks)                       197.5      at most 350  pass
  core_clk skew ps                                           35.2       at most 80  pass
  rx2 read pointer bit skew ps                               41.7      at most 500  pass

Every row of both tables passes; the rows left out are the other lanes' and lie between those shown.

==========  =======  ============================================  ==================
run         commit   result                                        sign-off command
==========  =======  ============================================  ==================
signoff-5   fb7bb2f  record of bench and power (--only)            9 minutes
signoff-6   2db4e13  FAIL: gatesim (reset_link from seed 2)        58 minutes
signoff-7   5651736  record after the READ fix (--only)            12 minutes
signoff-8   7c7ffb6  FAIL: electrical (one port without a buffer)  stopped at 31
signoff-9   23bfb75  SIGNOFF PASS, release bars                    54 minutes
==========  =======  ============================================  ==================
