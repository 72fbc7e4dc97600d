Release 1.3: the ECO lane_restart
=================================

Release 1.3 fixes the lane clock restart fault (design review row F11) as a functional ECO on the
routed database of release 1.2. In releases 1.0 to 1.2 a lane reset with ``rx_fclk`` stopped and
released before the clock returns leaves the write half's done flag low for one ``rx_fclk`` period
at the restart, which ``core_clk`` misses in about one phase in 16. The fix holds the done flag low
until the read half's acknowledge returns through a two-flop synchronizer, clears both stages of the
write half's reset synchronizer asynchronously, and restarts the read half's settling count in every
cycle of a lane reset. This record covers the development runs of three sessions. The last development
sign-off run, signoff-20, gave SIGNOFF PASS and wrote the record of release 1.3's configuration, but
the release run has not been made and the bench time target is missed on this machine (below), so
1.2 stays the release.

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

Before any sign-off run, each planted fault was run by hand against the check that it names, except
the unsynchronized acknowledge. With ``lane_restart_revert`` (1.2's ``ctb_rx_lane.sv``) the bench
failed reset_link at the 11 ns restart, "link not up 3000 cycles after the lane clocks run", through
its own checks at the ports (run fault-lr-revert). With ``lane_restart_uncorrectable_hold`` it
failed reset_core, LANE_ERRORS reading 0xf0 after the core reset (fault-lr-hold). With
``lane_restart_stale_ack``, ``make lane-restart-check-assertions-fault`` failed as expected with
"done flag rose on an acknowledge from an earlier reset", and the lane testbench passes on the fix.
signoff-19 then ran all four through the faults check (below), the unsynchronized acknowledge
included.

On eco-lr-4's layout (run own-lr-1) the scan shift simulation passed on all 40 chains with 23,985
scan flops, the receive lane chains at 895; the hand-off views read back in both modes at SS and FF;
``make lane-restart-check-pins`` matched the DEF and the LEF abstract to the pin tables; and the
target report at SS passed every row that it had then: receive capture insertion 88.6 to 91.8 ps and
spread 2.4 to 2.8 ps, transmit skew -24.8 to +25.5 ps, ``core_clk`` insertion 303.7 ps and skew
41.8 ps.

Sign-off run signoff-19
-----------------------

``make lane-restart-signoff-run LANE_RESTART_SIGNOFF_ARGS=--record`` on commit a957a03, eight
threads, took 2 hours 7 minutes with at most 14.1 GB, with only the slack moves (below) and small
runs beside it for its last hour. The layout was eco-lr-4's, rebuilt without change (final DEF sha256
2a889127...). Excerpt of its output::

  PASS  frozen       6 of 6 items passed          (placement: frozen.except allows 8 changes)
  PASS  bench        20 of 20 items passed        (the runs took 43 s in all; over 40 s ...)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed          (63 of 74828 compare points on 20000 random cycles)
  PASS  crossings    9 of 9 items passed          (synchroniser/g_rx_lane*.u_rx_lane.reset_seen: 4 crossings)
  PASS  power        8 of 8 items passed
  PASS  ir           2 of 2 items passed          (VDD 2.872 %, VSS 2.5416 %, at most 3)
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed          (27 of 30 and 19 of 20 caught)
  PASS  goals        8 of 8 items passed
  PASS  faults       4 of 4 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rushlight_ctb_lane_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures against release 1.2's release run signoff-18: func SS setup +61.5 ps (1.2: +61.5 ps; goal at
or above +51.5 ps); the worst setup of every mode and corner +38.86 ps at shift SS (1.2: +39.45 ps;
goal +29.45 ps); hold +3.08 ps at FF in both modes (1.2: +3.1 ps); workload power at TT 101.31 mW
(1.2: 101.3 mW; goal 102.0 mW); static drop 2.872% on VDD and 2.5416% on VSS (1.2: 2.87% and
2.54%). Equivalence passed against the twice-patched RTL's netlist (24,101 registers), and the RTL
check against the twice-patched RTL. The faults check caught the unsynchronized acknowledge in its
crossings item ("stage 1 of 2 ... must feed" one flop), the revert and the uncorrectable hold in the
bench, and the stale acknowledge in ``make lane-restart-check-assertions``. The record rows of
``rushlight_ctb_lane_restart`` in ``runs/signoff.csv`` came from this run (commit fa4e1ee) until
signoff-20 renewed them.

The bench's twelve runs took 43 s in this run, against the 40 s budget, with the sign-off command's
other checks running at eight threads beside them. In a local CI run of commit ff5a060 from a clean
clone with nothing beside it (ci-lr-3) they took 43.4 s, and 1.1's bench 37.3 s, where ci-lr-1 had
measured 38.8 s and 31.9 s: the same benches ran about 15% slower on this session's machine, and
1.3's stays about 16% slower than 1.1's. The bench time target is missed. 1.3's testbench patch adds
about 9 us of the twelve runs' 220 us of simulated time (reset_link 10 to 16 us), so meeting the
budget on this machine needs the runs shortened or made faster (section Bench time, below).

Sign-off run signoff-20
-----------------------

``make lane-restart-signoff-run LANE_RESTART_SIGNOFF_ARGS=--record`` on commit 44f9db1 (eco-lr-5's
layout, clock siblings), eight threads, took 2 hours 6 minutes with at most 13.1 GB, with the own
steps (own-lr-2) and the slack moves (slack-lr-4) beside it after its bench check. It is the last
development run of 1.3's configuration, and the record rows of ``rushlight_ctb_lane_restart`` in
``runs/signoff.csv`` come from it (commit 4affd35). Excerpt of its output::

  PASS  bench        20 of 20 items passed        (the runs took 46 s in all; over 40 s ...)
  PASS  crossings    9 of 9 items passed          (synchroniser/g_rx_lane*.u_rx_lane.reset_seen: 4 crossings)
  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed          (placement: frozen.except allows 8 changes)
  PASS  rtl          7 of 7 items passed          (63 of 74828 compare points on 20000 random cycles)
  PASS  ir           2 of 2 items passed          (VDD 2.872 %, VSS 2.5416 %, at most 3)
  PASS  mutants      2 of 2 items passed          (27 of 30 and 19 of 20 caught; survivors 1, 6, 11, 104)
  PASS  goals        8 of 8 items passed
  PASS  faults       6 of 6 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rushlight_ctb_lane_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures against release 1.2's release run signoff-18: func SS setup +61.5 ps (1.2: +61.5 ps; goal
+51.5 ps); the worst setup of every mode and corner +52.37 ps at shift SS, on the lane reset crossing
``u_link_ctrl.lane_reset_n[0]`` to lane 0's ``write_gray[1]`` (1.2: +39.45 ps; signoff-19: +38.86
ps; goal +29.45 ps); hold +3.08 ps at FF in both modes (1.2: +3.1 ps); workload power at TT
101.31 mW (goal 102.0 mW); static drop 2.872% on VDD and 2.5416% on VSS. The faults check caught all
six: the revert and the uncorrectable hold in the bench, the unsynchronized acknowledge in
crossings, the stale acknowledge, the acknowledge reset to 1 and the holding queue shift in the
lane testbench. The bench's twelve runs took 46 s, with the command's other checks beside them.

Mutant survivors
----------------

1.3's configuration draws its own mutants from the twice-patched design. Four survived the bench:

- 6 (``g_output[0].shift`` constant) and 11 (entry 31's payload gate clock inverted) are the same
  mutations as 1.1's and 1.2's survivors 5 and 10, which the testbench notes argue equivalent.
- 1: the acknowledge synchronizer of lane 1 resets to 1. The done flag then rises on the reset value
  in the first ``rx_fclk`` cycle after the write half's reset, without waiting for the read half.
  At the bench's clock ratio the done flag is still low for two ``rx_fclk`` periods after any
  restart, which ``core_clk`` cannot miss, so nothing changes at the ports. The lane testbench's
  handshake check catches it: the planted fault ``lane_restart_ack_reset_high`` fails
  ``make lane-restart-check-assertions`` with "done flag rose on an acknowledge from an earlier
  reset", and the lane reset model's ``BREAK 9`` fails its current acknowledge check.
- 104 (control): the holding queue of lane 0 moves its second beat forward only when it holds one
  beat, which repeats a beat and loses the next whenever the queue pops with two beats held. The
  bench's over-rate bursts in lane_errors come near the point at which the holding queues fill; why
  none of them shows the mutant was not traced. The lane testbench has a new case, hold_order: eight rounds of
  beats sent back to back with nothing popped until the holding queue is about to hold two, then
  every beat popped and checked once and in order; it passes on the fix (one pop of a full holding
  queue in each round), and the planted fault ``lane_restart_hold_shift`` fails it ("FAIL hold
  order, round 0: beat 12 came out as 11").

The two new faults are in 1.3's configuration. Run faults-lr-1 (``signoff run ... --only faults``
on commit 6faa207) passed 6 of 6. The sign-off mutant check itself still counts 1 and 104 as
survivors, since it runs only the bench.

Endpoint slack moves against 1.2
--------------------------------

``make -j2 lane-restart-slack-moves`` (``runs/slack_moves_1_3.txt``) times 1.2's and 1.3's final
DEFs from their own extraction, one session a layout, mode and corner. On eco-lr-3's layout (run
slack-lr-3, session 10) 1,928 endpoints had moved in func SS setup, 1,863 of them in the receive
lanes' storage and holding queues through the new acknowledge flops' scan inputs on the QN nets of
``held[0]`` and ``held[1]``. The script's first run there stopped in func FF on a path pin that the
timer gave three cells for; it now takes every cell of a pin, and names the start's release.

On eco-lr-5's layout (run slack-lr-4) the worst slacks in these sessions are: func SS setup 65.6 ps
on both layouts, func FF hold 4.6 ps on both, shift SS setup 40.9 ps for 1.2 and 53.8 ps for 1.3,
shift FF hold -12.7 ps on both (the sessions' lane inputs reference, as for 1.2). Endpoints moved by
more than 5 ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - moved
     - main causes
   * - func SS setup
     - 51
     - the cone cells before each lane's ``settle`` flops (-53.8 to -104.6 ps), the replaced write
       reset flop, now at the lane's pins, before the read side's synchronizers and ``write_done``
       (-26.4 to -72.6 ps), and the capture flops that now follow the acknowledge flops on the
       chains (-17.1 to -22.5 ps); every moved endpoint keeps at least 318.7 ps
   * - func FF hold
     - 50
     - ``write_done`` of each lane (-61.5 to -68.4 ps, to 5.0 to 8.8 ps, with the hold buffers), cone
       cells and chain neighbours (up to +22.6 ps)
   * - shift SS setup
     - 143
     - the write half's reset nets behind the isolation buffers (``_020601_``, ``_025745_``,
       ``_025746_``, ``_028562_``: -57.8 to +32.4 ps); the worst shift path moved from +40.9 to
       +53.8 ps
   * - shift FF hold
     - 10
     - cone cells and single nets, -18.2 to +14.8 ps

No endpoint moved for a reason that the script could not find.

Insertion of the new flops
--------------------------

The target report now also reads an ECO's new receive lane flops (``TARGET_NEW_FLOPS``: the
acknowledge synchronizer's two stages and the replaced second stage of the write reset synchronizer,
three flops a lane) against the lane's 120 ps ``rx_fclk`` insertion limit. On 1.3's layout (run
reports-lr-1, ``make lane-restart-reports``) they read 127.3, 126.7, 153.0 and 148.4 ps at SS in
lanes 0 to 3, and 79.0 to 94.1 ps at FF: the target **is missed at SS** in every lane, and
``make lane-restart-reports`` fails. The new flops take the clock leaf of their sibling (the
holding queue's ``held`` flops) and the replaced flops their old flop's leaf, which are the lane's
write-side leaves, not the capture flops' own leaf.

The same report on release 1.2's layout, with the lane's other write-side flops (write pointer, its
Gray copy, ``held``, the read pointer's synchronizer, the done flag, the overflow toggle and the first
stage of the write reset synchronizer, 17 flops a lane) read 130.6, 127.6, 154.0 and 148.6 ps at
SS: those sinks have been over 120 ps in every release, since the report has only ever read the
capture flops (88.6 to 91.8 ps), for which the specification's section Receive lanes gives the
limit. The new flops lay within the spread of their lane's existing write-side sinks, but not
within the 120 ps.

The layout picture and the ECO's report showed why they sat so late: the stage put each new flop
on its sibling's place inside the lane's fence, but the new cells belonged to no fence, so detailed
placement moved them out of the exclusive region, 28 um west of their leaf (lane 0's at x = 199 um,
its ``held`` flops at 228 um), and the leaf's wire grew to reach them.

The ECO stage now has clock siblings (``ECO_CLOCK_SIBLING``, a pattern of register names; unset for
lane_errors, whose final DEF is unchanged, ``make lane-errors-digest``): a new or replaced flop in a
scope that holds registers of the pattern takes the clock leaf, place and fence of the nearest of
them, and a new flop also its chain link, and new logic whose outputs reach only one fence's cells
joins that fence, as the floorplan's fences take the logic that only their registers read.
lane_restart sets it to ``capture_word*``. In run eco-lr-5 each lane's two acknowledge flops and its
replaced write reset flop stand on the capture leaf (``clknet_rx_capture0`` to ``3``) beside the
capture flops at the lane's pins, and the acknowledge flops follow a capture flop on the lane's
chain (895 flops, as before). Every isolation buffer and 20 of the 21 logic cells joined their lanes'
fences; the tie cell, whose loads are in every lane, did not, and detailed placement moved it
47.5 um from its first spot, the farthest of the four new cells that it moved over 12 rows. The earlier launch into the done flag cost func FF hold -13.4 ps after the edit, and
the repair added one hold buffer a lane (func FF hold +5.1 ps after it, the start's figure). In the
stage's own timing shift SS setup read +5.3 ps after the edit and +29.9 ps after one repair buffer
(eco-lr-3: +14.1 ps), against the goal of +7.8 ps; func SS setup +49.1 ps, as before.

eco-lr-5 against its start: 66 cells added (the 61 of the edit, four hold buffers and one shift
repair buffer), exactly the limit of twice the cone of 33; 8 removed, the same 8 as before; none
resized or moved. ``make lane-restart-reports`` (run reports-lr-2) passed every row: the new flops
read 87.9, 90.7, 89.2 and 92.5 ps at SS in lanes 0 to 3 (FF 48.5 to 51.3 ps), the capture flops
89.2 to 92.5 ps with a spread of 2.7 to 2.9 ps (1.2: 88.6 to 91.8 ps, 2.4 to 2.8 ps), since each
capture leaf now drives three more sinks.

``make lane-restart-check-cases-targets`` runs its case (lane 2's second acknowledge flop 60 ps
late) on this layout, where the new flops' rows pass, so the case now shows that the row it
changes is the row that fails (run own-lr-2).

Bench time
----------

Run bench-lr-3 ran the bench binaries that the sign-off command had built for 1.3's configuration
(signoff-19) and for release 1.2's, each run after the other with nothing else of the project's
running: 1.3's twelve runs took 42.6 s and 1.2's 40.7 s. Release 1.2's bench, unchanged since its
signoff-15 reading of 29.6 s, is itself over the budget on this session's machine, so 1.3's patch
adds about 5% and the machine's speed the rest. Repeated runs of one binary differ by up to 20%.

A profile of the workload run (``perf``) and a count of the reset_core run (``valgrind
--tool=callgrind``) put 64% of the time in code that evaluates the design (its logic and the
simulator's 272 triggers for its clocks and gated clocks), 12% in the testbench's processes, 11% in
code that mixes both and the rest in the simulator's library. The design evaluates about 9.4 times a nanosecond, eight of them at the four lanes'
``rx_fclk`` edges, which lie at four different phases. Two probes on scratch copies of the
testbench, not committed:

- probe-lr-1: the lane phases in two pairs half a period apart (0.31, 0.54, 0.81 and 1.04 ns), so
  that two lanes share each edge time, made the runs 7 to 16% faster, but reset_link failed
  (design review row V5, below), the snoop latency probe's edge margins would have to be worked out
  again, and the frame start on ``rx_fclk0`` would coincide with lane 2's falling edge.
- probe-lr-2: the lanes' data held while idle instead of random gave no measurable change.

Most of each long run is random or swept traffic: the snoop run's contention phase is 22 of its
26.5 us of simulated time, the races run's request and snoop sweep 19 of 30 us, and the evict run's
dirty victims 14 of 31 us. Cutting a fifth of the bench's 220 us, the margin that this machine's
variation asks for, would take a large share of that traffic, with the 30-mutant draw caught 27
times against a bar of 26. The bench was not changed, and the bench time target stays missed on
this machine.

Probe of other lane phases
--------------------------

In probe-lr-1 the run reset_link failed at its 15 ns restart of ``rx_fclk2``: the link stayed in
LINK_ALIGN for 3000 cycles ("link not up 3000 cycles after the lane clocks run"). A trace of the
same scratch bench showed the lane reset handshake complete (every lane ready) and every lane
streaming, with the alignment beats at the four FIFO heads in a fixed pattern of four core cycles:
lanes 0 and 3, then lane 1, then none, then lane 2. The aligner starts its search only after two
quiet cycles, so it never started, and LINK_ALIGN has no other way out. The project's simulator
passes the same scratch bench, also with the frame start delayed by 1 ps; in this phase set the
frame start on ``rx_fclk0`` coincides with lane 2's falling edge, so event order decides when lane
2's beats are driven. Why lane 2's alignment beats reached its FIFO head one cycle before those of
lanes 0 and 3 (or three after them) was not traced. The
design review lists the state as row V5 (High, open); the integration notes name it and the
recovery by ``link_rst_n``.

Not run and open
----------------

- The release run of 1.1 and 1.3 together has not been made.
- The bench took 43.4 s with nothing beside it (ci-lr-3), 43 s in signoff-19, 42.6 s in
  bench-lr-3, 46 s in signoff-20 and 44 s in a CI run of commit 42f751e from a clean clone with an
  empty HOME and nothing beside it (ci-lr-4, 7 of 7 steps passed in 25 min 20 s), over its 40 s
  budget: the bench time target is missed on this machine, where
  release 1.2's unchanged bench takes 40.7 s.
- Design review row V5: with other lane phases the link can stay in LINK_ALIGN after a lane clock
  restart, since LINK_ALIGN has no time-out (probe-lr-1, not traced to its cause).
- Mutants 1 and 104 still count as survivors in the sign-off mutant check; the lane testbench and
  the two planted faults catch them.
- The stage's shift readings moved by 10 to 30 ps between sessions on the same database in one run
  of eco-lr-1, which is not explained.
- The review of the change (rows Q1 to Q5) was made before the ECO runs, and a second reading found
  the same fault as Q2, a model variant that gives no error (``BREAK 4``, now shown equivalent in
  run model-lr-3), and an ordering that the model assumes at the edge that releases the lane reset.
- The layout picture had marked 61 of the 62 added cells; the one left out was the ECO's tie cell,
  which the picture now counts.
