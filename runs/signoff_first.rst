First whole sign-off runs
=========================

The layout was rebuilt from commit 750982f (run route-2, the same figures as eco-1) and the whole
``signoff run`` was made on it for the first time (signoff-1). Its failures were fixed in the RTL, the
bench, the flow and the constraints, the layout was rebuilt (route-3, RTL of commit 5f9b567 with the
flow fixes below) and the command was run again (signoff-2).

signoff-1
---------

Passed: lock, size, placement, grid, design, macros, crossings, lvs, parasitics, corners, routing and
drc. Failed or could not run::

  FAIL  structure   unread_input: 99 unread inputs not listed under [[allow]]
  OPEN  bench       reset_link, lane_errors, link_error (listed)
  ERROR coverage    run test=reset_link of ctb_tb does not pass
  FAIL  electrical  port_buffers: 68 ports meet logic with no buffer or pad between: scan_in[10], ...
  FAIL  slack       setup/shift/SS: -3.9217 ns, reg_addr[15] to u_regs.u_port.command[41]
                    hold/shift/SS: -0.064957 ns, scan_in[29] to ...data[128]/SI; 34 endpoints miss
  FAIL  equiv       macros: 20 of 1708 macro inputs differ from the synthesised netlist: ...rclk, ...wclk
  ERROR power, ir   the workload test=workload fails on the final netlist: CompData ... returned 0000...
  ERROR mutants     run test=reset_link of ctb_tb does not pass
  FAIL  gatesim     synthesized netlist: CHI credit granted while core reset is asserted (cycle 2);
                    final netlist: CompData returned zeros
  FAIL  rtl         168 registers' next states undecided; the same 20 macro inputs

The run was stopped after 45 minutes in its timing audit, with the checks above reported.

Diagnoses and fixes:

* SRAM clocks. ``flow/cts_repair.tcl`` joined each SRAM clock pin to the nearest register leaf, and
  that could be a leaf behind a clock gate. The line-buffer SRAMs were clocked by a tracker entry's
  gated clock, so the final netlist read zeros from them, and equivalence, rtl, power and gatesim all
  failed on it. That leaf also came 85 ps late under the SRAMs' pin load and set the core_clk skew of
  84.2 ps. Each SRAM now has a BUFx12f of its own at leaf level, driven from an ungated leaf's parent.
* Scan ports. The scan inputs are unconnected in the RTL, so the flow's port buffering passed them
  by, and the stitch joined them straight to SI pins; the scan outputs came straight from the
  scan_mode gates. Both now get a BUFx2 at the pin. The functional constraints false-pathed hold from
  scan_in, so nothing padded those paths; they now keep the hold check, the same as in shift.
* Shift constraints. reg_req, reg_write, reg_addr and reg_wdata were given input delays on core_clk,
  so the reg_clk crossing bound of one core period applied to them. They now count from reg_clk.
* Unread inputs: the inbound CHI fields that the interface specification gives as ignored are listed
  under [[allow]] with that reason.
* The bench's reset checks started one edge too early for the domain reset, which falls at the first
  edge that sees the pin low; gate-level runs from random states caught the values launched at that
  edge. The checks now start at the second edge, as the interface specification now states.
* The three failing bench runs were RTL faults in the link reset and the lane alignment (commit
  5f9b567).

signoff-2
---------

Passed: lock, size, placement, structure, grid, design, crossings, equiv, lvs, electrical,
parasitics, slack (48 of 48: both modes, SS, TT and FF), corners, bench, macros, rtl, coverage (99.41%
of lines, 98.83% of branches), power (102.16 mW), gatesim (24 of 24), routing, drc, exceptions,
constrained and sdc. Failed::

  FAIL  ir       drop/VDD: 5.7811 % (at most 3), 40.5 mV at u_line_buffer.g_group[1].g_macro[0]...
                 drop/VSS: 5.1141 % (at most 3)
  FAIL  mutants  control: 65 % (at least 70), 13 of 20 caught
  FAIL  clocks   port_skew/func/SS/rx_fclk0: 0.08851 ns (at most 0.05), capture_word[29] at 0.0513,
                 mean 0.1398; the same on every lane at SS and TT, and on two lanes at FF
                 slew/func/TT: 129.99 ps (at most 60), ...g_entry[1].entry_word[78]/CLK; 3200 of 23912
  FAIL  goals    bench_read_cycles_per_line: 4.121 (at most 4)
  ERROR record   runs/signoff.csv has no row for rushlight_ctb

Main figures: setup slack +66.0 ps, hold slack +6.4 ps, 80,164 synthesized cells, die 40,613 um2,
core 38,892 um2, cell area 16,513 um2, wire length 995 mm. The timing audit of one mode and corner
took 45 minutes on one thread, and the whole run 50 minutes.

Fixes that followed:

* IR drop: M7, M8 and M9 at the M6 pitch (see the power-grid record), 2.86% and 2.59% on the same RTL.
* Clock slew: the 40 receive-lane clock gates drove up to 80 flops each directly, which an earlier
  run had chosen to keep the FIFO storage close to the capture flops. Each gate now drives buffers of
  at most 20 flops.
* Port skew: the capture flops are clocked apart from their lane's other registers on purpose, for
  the specification's forwarded-clock insertion and capture spread. They are listed under
  [[timing.offset]] with that reason; their input paths are timed against their own arrival, and the
  slack check passes on them.
* Read throughput: 33 tracker entries and a shorter entry loop (see the tracker-entries record).
* Mutants: more checks in the bench (see the bench's README).
* Record: the next whole run is made with ``--record``.

=========  ==========  ==========  ========  ===========  =========  ==========
run        setup ps    hold ps     IR VDD    port skew    mutants    read
=========  ==========  ==========  ========  ===========  =========  ==========
signoff-1  -3921.7     -65.0       not run   not run      not run    4.121
signoff-2  +66.0       +6.4        5.78 %    88.5 ps      13 of 20   4.121
=========  ==========  ==========  ========  ===========  =========  ==========

The flow repairs the functional mode only; shift-mode timing is judged by sign-off alone.

signoff-3 and signoff-4
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran to the end from a clean checkout of commit 915d542 in 70
minutes: synthesis and layout (route-5, the same database as route-4), the whole sign-off run
(signoff-3), the target reports, the scan shift simulation, the four-state reset check and the hand-off
views. Sign-off passed 27 checks and failed only mutants (25 of 30 and 13 of 20), whose draw had moved
with the 33-entry RTL. All of the project's own checks passed.

The bench of commit 6b8ffa1 added the tests that catch the survivors. On a checkout of that commit, with
the same layout, signoff-4 ran every check that reads the bench (lock, design, bench, coverage, mutants,
gatesim, power, ir, goals) and renewed their recorded figures: all passed, mutants 27 of 30 and 15 of
20.

==============  ==================  ========================================
run             commit              result
==============  ==================  ========================================
signoff-3       915d542             27 pass, mutants fail, 70 minutes
signoff-4       6b8ffa1 (bench)     9 of 9 pass, 14 minutes
==============  ==================  ========================================

Main figures of signoff-3: setup slack +38.4 ps (func, SS), hold slack +6.8 ps (FF), static drop
2.88% (VDD) and 2.54% (VSS), 101.7 mW on the workload at TT, 81,448 synthesized and 99,186 placed
cells, 0 router and 0 DRC violations on the windows that the deck samples (89 of 442). The timing audit
of the sign-off run took 61 minutes on one thread. A whole run on 6b8ffa1 has not been made.
