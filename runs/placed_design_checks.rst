Placement: the flow's gate and the floorplan check
==================================================

The placed design passes through two checks of the project's own before anything reads its DEF. The
gate (``flow/place_checks.tcl``) stops the build on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro or an unconnected supply. The floorplan check
(``scripts/check_floorplan.tcl``) holds the DEF and the flow's settings to the floorplan and scan targets.

Run place-3 passed the gate and missed only the chain length in the floorplan check::

  Core 248.56 by 154.98 um (1.604 to 1), 52.2% at the start, 58.1% placed; 87512 cells, 8.1% SLVT;
  23108 scan flops, core chains of 736 to 745; scan_en tree at most 69 loads a net
  FAIL: core_clk chain 5 has 745 flops, over 700

Worst setup slack at the slow corner with ideal clocks and placement parasitics was +21.7 ps on a
transmit data pin and +50.2 ps on core_clk (``u_chi_link.u_txsnp.flit[9]``), with no negative slack;
hold was -1.34 ps before the tree.

Later RTL (synthesis run synth-3: 80,535 cells, 23,906 registers) gave the same picture in run place-5,
with the flow's thread count pinned at 8:

=======  ===============  =========  ======  ==============  ==================  ===========
run      core um          at start   placed  cells (SLVT)    worst setup ps      core chains
=======  ===============  =========  ======  ==============  ==================  ===========
place-3  248.56 x 154.98  52.2%      58.1%   87,512 (8.1%)   +21.7, core +50.2   736 to 745
place-5  250.18 x 156.06  52.1%      58.1%   88,333 (14.0%)  +10.8, core +44.6   744 to 746
=======  ===============  =========  ======  ==============  ==================  ===========

Its clock tree (run cts-8) left 94,431 cells with 4,475 hold buffers, core_clk at 276 to 294 ps with
18.4 ps of skew, the receive lanes at 145 to 185 ps, and +33.2 ps of setup and +5.1 ps of hold slack
by the flow's own timing.

Each check was also run once on a damaged input, and each failed:

=============================================  ===========================================================
damaged input                                  result
=============================================  ===========================================================
SDC: ``reg_reset_n`` for ``reg_rst_n``, and    ``constraint query get_ports reg_reset_n matches nothing``;
receive lane 3 without input delays            ``80 unconstrained or unclocked pins, such as
                                               g_rx_lane[3].u_rx_lane.capture_word[0]$_DFF_P_/D``
database: directory bank 1 moved onto bank 0   ``is not upright (R180)``, ``leaves the core``,
and turned R180, one NAND2's VDD disconnected  the legality check failed, ``1 supply pins are on no
                                               supply net of their kind``
DEF of that database, to the floorplan check   not flush with the north edge, not facing as MY and R0,
                                               channel -5.00 um, no soft blockage, rows in the keep-out
=============================================  ===========================================================

Not checked at placement: clock tree, hold at the fast corner, routing and IR drop.
