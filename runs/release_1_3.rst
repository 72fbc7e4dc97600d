Release 1.3: the ECO lane_restart
=================================

Release 1.3 fixes the lane clock restart fault (design review row F11) as a functional ECO on the
routed database of release 1.2. In releases 1.0 to 1.2 a lane reset with ``rx_fclk`` stopped and
released before the clock returns leaves the write half's done flag low for one ``rx_fclk`` period
at the restart, which ``core_clk`` misses in about one phase in 16. The fix holds the done flag low
until the read half's acknowledge returns through a two-flop synchronizer, clears both stages of the
write half's reset synchronizer asynchronously, and restarts the read half's settling count in every
cycle of a lane reset. This record covers the development runs of one session. No sign-off run of
release 1.3's configuration has been made yet, so 1.2 stays the release.

Choice of the write reset synchronizer
--------------------------------------

The plan let the done flag rise only while the first stage of 1.2's reset synchronizer was high,
since only that stage sees a lane reset asserted while ``rx_fclk`` is stopped. The sign-off
command's crossings check (``--only crossings``) on the synthesized netlist of that form, run
crossings-lr-1, failed the reset item::

  fail reset/core_rst_n: u_link_ctrl.lane_reset_n[0] to g_rx_lane[0].u_rx_lane.u_write_reset_sync.sync_first:
       stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else, and feeds
       ...u_write_reset_sync.sync_second, g_rx_lane[0].u_rx_lane.write_done

The write half's synchronizer (``ctb_lane_reset_sync``) now clears both stages asynchronously, so
the write half is in reset from the assertion, and its first edge after a restart resets the done
flag and the acknowledge synchronizer. The same check on that form, crossings-lr-2, passed the reset
item. Both runs failed the lane synchronizers' items in shift mode, with or without the change,
because a synthesized netlist has no scan multiplexers. That is why the planted fault of an
unsynchronized acknowledge is built on the ECO's final DEF and not on a synthesis-only netlist.

Lane reset model
----------------

The Murphi model (``make lane-restart-model``, the model's README has the table) first ran the
handshake at every clock ratio and failed, run model-lr-1: a second lane reset asserted before the
read half had left the first one kept the first reset's ``reset_seen``, and with more than four
``rx_fclk`` edges in one core cycle the read half ran on a write pointer from before the second
reset. The read half now restarts its count while ``lane_reset_n`` is low. In run model-lr-2 the
fix passes at every ratio (4,655 states) and at the design's (9,993), release 1.2's logic fails
liveness with F11's trace, and the variants with 1.2's synchronizer, with ``reset_seen`` kept
through the reset and without the restart each fail. The variant without the acknowledge
synchronizer's reset passed. In run model-lr-3 each acknowledge flop carries the number of the
reset in which the read half set ``reset_seen``, and the done flag must rise on an acknowledge of
the write half's own last reset: the fix still passes (4,655 and 9,993 states), a variant that holds
the acknowledge flops through the write half's reset fails that check, and the variant without the
synchronizer's reset still passes, at the design's ratio and at every ratio. It is equivalent: the
write half's reset lasts at least two ``rx_fclk`` edges after any release or restart and shifts the
cleared ``reset_seen`` through both flops (the model's README has the argument).

Testbench
---------

The testbench patch (``eco/lane_restart/tb.patch``) adds to reset_link a lane reset with
``rx_fclk2`` stopped, in mid-traffic and with a request in the first cycle after it, whose clock
restarts 0 to 15 ns after an ``rx_fclk2`` edge that lies 400 to 420 ps after a ``core_clk`` edge:
16 phases about 66 ps apart, each with the link up within 3000 cycles. On release 1.2's logic the
sweep fails at 11 ns only (the first edge 0.114 ns after a ``core_clk`` edge), and with the window
moved between 0.34 and 0.46 ns exactly one delay fails each time, so the chosen window has margin.
It also adds a second link reset 4, 7 and 10 cycles into a handshake, once with the clock running
and once with it stopped and restarted; three link resets 4, 5 and 6 ns into a READ_DATA frame with
a read of another line and a non-caching write of the same line while the link is down, which puts
the stale READ of row F9 in the pipeline on seed 1; and a second core reset eight ``rx_fclk`` edges
into a READ_DATA frame with uncorrectable beats 2 and 3 on every lane, after which LANE_ERRORS must
read 0. These probes were run on scratch builds of the bench outside the sign-off command.

Run bench-lr-2 (``signoff run ... --only lock,design,bench``) passed all 12 runs on the final RTL.
The runs took 49.2 s in all, with other runs on the machine beside it; reset_link took 3.8 s of it.
Release 1.2's testbench on the same RTL took 43 s on the loaded machine (bench-lr-1), against 29.6 s
alone (signoff-15). In CI's own run of commit e1b6056 from a clean clone with nothing beside it
(ci-lr-1), 1.3's twelve runs took 38.8 s, reset_link 2.7 s of it, within the budget of 40 s by
1.2 s; 1.1's bench took 31.9 s in the same run.

ECO runs
--------

The ECO stage of ``eco/`` replaces 1.2's script: ``eco/lane_errors/settings.mk`` and
``eco/lane_restart/settings.mk`` run it with their own starts and goals. After the change, release
1.2's ECO was rebuilt from an empty folder and its final DEF matched signoff-18's
(sha256 63b6e5b9...); after the last edit of ``eco.tcl`` its routed database was rebuilt again
with the same content. The stage now times shift as well as func after the edit and after repair
(design review row N4), in sessions of its own, and fails below either goal.

The cone of lane_restart is 24 registers (8 new acknowledge synchronizer flops, the 4 replaced
second stages and 12 with a new next state) and 21 logic cells. The figures below are the stage's
own, from the flow's extraction, which read func SS setup 12.4 to 12.7 ps below sign-off in release
1.2. The goals are the start's reading less 10 ps plus a guard of 2 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - shift SS setup after the edit
     - after repair
     - func SS setup after
   * - eco-lr-1
     - first form of the fix
     - -38.9 ps
     - -39.4 ps (no repair found), stage stopped
     - +48.6 ps
   * - eco-lr-2
     - read half's restart; the cone's loads on start nets behind a buffer each, placed at the loads
     - -23.1 ps
     - -23.6 ps, stage stopped
     - +48.6 ps
   * - eco-lr-3
     - the buffers placed at the net's own pin nearest to the loads
     - -9.2 ps
     - +14.1 ps (one repair buffer)
     - +48.6 ps

The worst shift path is 1.2's, ``u_link_ctrl.lane_reset_n[0]`` to lane 0's ``write_gray[1]``
through the scan bypass, against the 500 ps lane crossing bound. In eco-lr-1 the three new gates on
the write half's reset net (two synchronous resets of the acknowledge synchronizer and the done
flag's gate) raised that net from 10.85 to 19.96 fF and its slew from 72 to 127 ps; the new
second stage's clear pin loaded the inverter before it. Behind their own buffers, placed where the
net already runs, the loss fell from 54.7 to 25.0 ps, and the repair took back the rest. The shift
goal in the stage's timing is +7.8 ps (start +15.8 ps, which sign-off read as +39.45).

Run eco-lr-4 rebuilt the ECO to GDS in the project's own build from the committed files, in six
minutes, and its final DEF is byte-identical to eco-lr-3's (sha256 2a889127...).

eco-lr-3 against its start: 62 cells added (61 in the edit, one repair buffer), against a limit of
twice the cone of 33 new cells (21 logic cells, 8 new flops, 4 replaced flops); 8 removed (the four
replaced second stages and four gates of the old next-state logic that the patch left dead); none
resized or moved. Each lane's receive chain went from 893 to 895 flops, with the first stage of the
acknowledge synchronizer ahead of the second. ``signoff run --only frozen,crossings`` on its DEF,
run quick-lr-1, passed frozen (6 of 6, the 8 cells under ``except``) and crossings (9 of 9, the new
``reset_seen`` entry included).

Planted faults and own steps
----------------------------

Each planted fault of 1.3's configuration was run by hand against the check that it names, except
the unsynchronized acknowledge. With ``lane_restart_revert`` (1.2's ``ctb_rx_lane.sv``) the bench
failed reset_link at the 11 ns restart, "link not up 3000 cycles after the lane clocks run", through
its own checks at the ports (run fault-lr-revert). With ``lane_restart_uncorrectable_hold`` it
failed reset_core, LANE_ERRORS reading 0xf0 after the core reset (fault-lr-hold). With
``lane_restart_stale_ack``, ``make lane-restart-check-assertions-fault`` failed as expected with
"done flag rose on an acknowledge from an earlier reset", and the lane testbench passes on the fix.
The build script of ``lane_restart_ack_unsynchronized`` rewired all four lanes of a copy of the final
DEF, but the crossings check has not been run on that DEF.

On eco-lr-4's layout (run own-lr-1) the scan shift simulation passed on all 40 chains with 23,985
scan flops, the receive lane chains at 895; the hand-off views read back in both modes at SS and FF;
``make lane-restart-check-pins`` matched the DEF and the LEF abstract to the pin tables; and the
target report at SS passed every row: receive capture insertion 88.6 to 91.8 ps and spread 2.4 to
2.8 ps, transmit skew -24.8 to +25.5 ps, ``core_clk`` insertion 303.7 ps and skew 41.8 ps. The
report measures capture flops, so the insertion of the new synchronizer flops was not read.

Not run
-------

No run of release 1.3's whole configuration has been made, so its timing, power, IR drop, DRC,
equivalence, gate-level, mutant and fault checks and its record are open. The stage's shift
readings moved by 10 to 30 ps between sessions on the same database in one run of eco-lr-1, which
is not explained. The review of the change (rows Q1 to Q5) was made before the ECO runs, and a second
reading found the same fault as Q2, a model variant that gives no error, and an ordering that the
model assumes at the edge that releases the lane reset.
