Releases
========

Every release builds from its own commit. Its release run is ``make signoff SIGNOFF_ARGS=--release``
from a clean clone of that commit under the project's folder, so that the sign-off command compares
the specification's lock, with an empty HOME. Only SIGNOFF PASS is signed off.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - release
     - commit
     - run
     - verdict
   * - 1.4 (mends at the ports, laid out afresh)
     - pending
     - signoff-24 (development, 52b8ea4's record)
     - not released: SIGNOFF PASS in the development run of the amended patch and every own step
       passing, and no release run has been made (run record Release 1.4)
   * - 1.3 (ECO lane_restart)
     - not released
     - signoff-20 (development)
     - not released: the development run signoff-20 gave SIGNOFF PASS and wrote the record, but no
       release run was made and the bench time target was missed on that session's machine. Its fix
       is part of release 1.4. Its ECO runs at commit 2445921 (run record Release 1.3)
   * - 1.2 (ECO lane_errors)
     - f7315aa
     - signoff-18
     - **SIGNOFF PASS** under ``--release`` for both configurations (1.1's and the ECO's) in one
       ``make signoff``, from a clean clone with an empty HOME, nothing pending. Every own step of
       both passed and every 1.2 target is met. This is the signed-off release.
   * - 1.1
     - 8ee5851
     - signoff-13
     - **SIGNOFF PASS** under ``--release``, from a clean clone with an empty HOME, nothing pending.
       Every own step passed and every release target is met. It was the signed-off release until
       1.2, and was signed off again in 1.2's release run.
   * - 1.0.1
     - 5912c27
     - signoff-11
     - SIGNOFF PASS under ``--release``, from a clean clone with an empty HOME. Every own step
       passed. It was the signed-off release until 1.1.
   * - 1.0
     - 23bfb75
     - signoff-9
     - SIGNOFF PASS under ``--release``. Run again from a clean clone on another machine of the same
       kind, its sign-off timed out in its timing audit (60 minutes), so four checks failed, while
       its layout and every figure reproduced.

Release 1.4
-----------

Release 1.4 mends six faults of release 1.3's RTL that show at the ports (design review rows T1 to
T6), each with a test that fails before its mend. Its patch is amended by three more mends (rows W1,
W3 and W12), so that the bridge serves every request and sends no WRITE without a credit, each with a
test that fails on the first form of the patch, which builds at commit 835b067 (signoff-22). It is
laid out afresh by release 1.1's flow from
the copy with the patches of releases 1.2, 1.3 and 1.4, since an ECO on 1.3's routed layout could not
route the mends' cones. ``make signoff`` builds 1.1 and 1.4 and signs both off. Releases 1.2 and 1.3
are no longer built there or in CI: their ECO targets stay in ``eco/`` and run at commits f7315aa
(1.2) and 2445921 (1.3), and ``make lane-restart-digest`` holds 1.3's final DEF to the digest of its
rebuild from commit 2445921, whose layout scripts are those of signoff-20's commit 44f9db1. Its
targets are in the README, and its runs in the run record Release 1.4. Its release commit and run are
pending.

Release 1.3
-----------

Release 1.3 is to fix the lane clock restart fault of review row F11, in which a lane reset with
``rx_fclk`` stopped and released before the clock returns can leave the link waiting. It is a
functional ECO, lane_restart, on release 1.2's routed layout. Its targets, with release 1.2's figures beside
them, and the figures of its development runs are in the run record Release 1.3. It was not released,
and its fix is part of release 1.4.

Release 1.2
-----------

Release 1.2 adds the register LANE_ERRORS at 0x002C, which records which receive lane had a corrected
or an uncorrectable error (bits 0 to 3 and 4 to 7, write 1 to clear), and raises the register map
revision in ID to 0x4354_4202. The interface specification gives both in its section Register port,
marked as from release 1.2. It is a functional ECO on release 1.1's routed database, so 1.1's RTL,
testbench, constraints and layout scripts are unchanged and ``make`` still rebuilds 1.1's final DEF
byte for byte. The change is in ``eco/lane_errors/``: ``rtl.patch`` and ``tb.patch``, which make
applies to a copy of ``rtl/`` and ``tb/`` under ``build/lane_errors/src``, and ``eco.tcl``, which
edited 1.1's routed database. Since release 1.3 that script is the common ECO stage of ``eco/``
(``eco.mk``, ``eco.tcl``), which ``eco/lane_errors/settings.mk`` runs with this ECO's start and goals,
and which rebuilds 1.2's final DEF byte for byte. Its sign-off configuration is ``signoff/rushlight_ctb_lane_errors.toml``,
with the same locked limits, a frozen table against 1.1's final DEF, nine planted faults in the
changed logic and the 1.2 goals. The run record Release 1.2 has the cone count, the ECO's figures and
every endpoint that moved, and the review rows K1 to K5, L1 to L3 and F11 the review of the change.

Release 1.2 is commit f7315aa. From a clean clone of it under the project's folder with an empty
HOME, ``make signoff SIGNOFF_ARGS=--release`` (run signoff-18, 3 hours 52 minutes) gave **SIGNOFF
PASS** for both configurations: 1.1's with 29 checks and its record of signoff-13, the ECO's with 31
checks (frozen, faults and record among them), nothing pending, and every own step of both passed.
Both final DEFs were byte-identical to those of the record run signoff-17. The two sign-off commands
ran side by side with four threads each, 1.1's for 135 minutes and the ECO's for 173, and used at
most 41.6 GB. Both sign-off runs side by side need most of the machine's 47 GB, so nothing else
should run beside them.

========================================  ==================================================================
release run signoff-18                    state
========================================  ==================================================================
sign-off checks                           SIGNOFF PASS under ``--release`` for both configurations in one
                                          ``make signoff``: 1.1's 29 checks (record 20 of 20) and the ECO's
                                          31 (frozen 6 of 6, faults 9 of 9, goals 7 of 7, record 20 of 20).
                                          Antenna, rebuilt and levels are not applicable to either, frozen
                                          and faults not to 1.1. No pending list.
own checks in the same ``make signoff``   all 18 steps pass: both sign-off runs, 1.1's eleven (reports,
                                          cell-kinds, scan-sim, reset-check, handoff, check-handoff-cases,
                                          check-pins, check-pins-cases, check-cases, check-assertions,
                                          check-cases-layout) and the ECO's five (lane-errors-reports,
                                          -scan-sim, -reset-check, -handoff, -check-pins)
========================================  ==================================================================

The development runs were these. signoff-14 ran both configurations side by side in ``make
signoff``. The machine ran out of memory 56 minutes in (two other layout jobs ran beside it) and the
ECO's sign-off command was killed after 19 of its checks had passed, while 1.1 gave SIGNOFF PASS and
every own step of both releases passed. signoff-15 ran the function checks and the planted faults on
the final testbench patch. signoff-16, the ECO's first record run, was stopped 79 minutes in with 23
checks passed. signoff-17, the last development run, was ``make signoff`` with ``--record`` for the
ECO from an empty build. At six threads each the two sign-off runs used 46.6 GB of the machine's 47
ten minutes in, and the kernel killed the 1.1 run, whose processes had been given the highest
out-of-memory score so that the record run would survive. The ECO's run went on alone (SIGNOFF PASS,
30 checks, the record renewed, in 125 minutes, 23.3 GB at most from its twelfth minute on). ``make
signoff`` now gives each run four threads.

The figures below are signoff-18's unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 32 14

   * - item
     - 1.1 (signoff-13)
     - 1.2 target
     - 1.2 measured
     - run
   * - frozen: ports, pins, pin order, outline, no start cell moved
     - nothing frozen
     - unchanged; cells_moved 0; removals only where dead, listed
     - pass: 0 start cells moved or resized, 44 removed (listed under ``except``)
     - signoff-18
   * - cells added
     -
     - at most twice the cone (486)
     - 491
     - the ECO's report (signoff-18's build)
   * - sign-off setup, func SS
     - +61.4 ps
     - at least +51.4 ps
     - +61.5 ps (TT +137.1, FF +142.5; shift SS +39.45 as 1.1)
     - signoff-18 (and signoff-17)
   * - sign-off hold, every mode and corner
     - +3.1 ps
     - at least 0
     - +3.1 ps (func FF and shift FF; func SS +19.7, shift SS +13.7)
     - signoff-18 (and signoff-17)
   * - mission targets, per-lane report, transmit goal of ±50 ps
     - pass
     - pass on the ECO's DEF
     - pass, every row; tx skew -24.8 to +25.5 ps (SS), core_clk insertion 303.7 / 193.5 ps, as 1.1
       within 0.1 ps
     - signoff-18, ``make lane-errors-reports``
   * - workload power, TT
     - 101.2 mW
     - at most 102.0 mW
     - 101.3 mW (SRAMs 73.9 mW)
     - signoff-18 (and signoff-17)
   * - static drop VDD / VSS
     - 2.87% / 2.54%
     - at most 3%
     - 2.87% / 2.54%
     - signoff-18 (and signoff-17)
   * - equiv and rtl
     - pass
     - pass against the patched RTL and its netlist
     - pass (rtl: 63 of 74,804 points on random cycles, as in 1.1)
     - signoff-18
   * - scan
     - 40 chains
     - every chain passes ``make scan-sim`` on the ECO netlist, one domain each; chain table renewed
     - pass, 40 chains; chains 4, 7, 8 and 30 changed (integration notes, section Release 1.2)
     - signoff-18
   * - check-pins
     - pass
     - the ECO's DEF and LEF held to 1.0's pin tables
     - pass
     - signoff-18
   * - planted faults
     - none listed
     - each fails the bench
     - 9 of 9 fail the bench, the clear priority through the RTL's assertion
     - signoff-18 (and signoff-15, signoff-17)
   * - hand-off read-back, func SS setup
     - +48.69 ps
     -
     - +48.65 ps
     - signoff-18

Release 1.2 has these known weaknesses, besides 1.1's. Each is recorded in the run record Release 1.2.

* A lane reset with ``rx_fclk`` stopped and released before the clock returns can leave the link
  waiting, in about one phase in 16 (review row F11). It is in the RTL of every release and is not
  fixed by this ECO.
* A hand-made variant of the new logic that keeps the per-lane uncorrectable event flops through a
  core reset survives the bench.
* A clear that wins over a set in the same cycle is caught only by the RTL's assertion, since from
  the ports it looks like a correct clear one cycle later.
* The changed cones were found by random simulation, not by proof (sign-off's ``equiv`` and ``rtl``
  decide).
* No start cell was resized, and 47 new cells stand up to 26.5 um from their first spot.
* Chains 8 and 30 are eight flops longer than the other ``core_clk`` chains.
* ``make cell-kinds`` cannot sort the ECO's cells.
* The two sign-off runs of ``make signoff`` fit the machine's 47 GB only at four threads each.

The picture in the README is 1.1's layout. 1.2 adds 491 cells to it and moves none, so no picture of
its own was drawn.

Release 1.1
-----------

Release 1.1 is commit 8ee5851. It rebuilds the layout on 1.0's outline and pins with the same RTL,
testbench and constraints. Against 1.0 it has 92,537 placed cells against 99,599, 1,909 hold buffers
against 8,481 (none on the transmit outputs), the transmit window within -24.8 to +25.5 ps at SS and
-18.8 to +8.5 ps at FF against +28.8 to +112.6 ps, func SS setup +61.4 ps against +40.1 ps, and
101.2 mW against 102.0 mW, with every lane, clock and own target met. It was the signed-off release
until 1.2. From a clean clone of 8ee5851 under the project's folder with an empty HOME, ``make
signoff SIGNOFF_ARGS=--release`` gave **SIGNOFF PASS** (run signoff-13, 2 hours 5 minutes), with 29
checks passed, the lock among them. The sign-off command took 94 minutes and its timing audits 74.5
(func) and 72.7 (shift) of their 240, with the CI run of the same commit beside them for its first
20. The project's own steps took the last 27 minutes. The final DEF is byte-identical to that of
build int5, on which the record was renewed (signoff-12, ``--record``), and the clock, lane and cell
reports are identical to int5's. The changes, their causes, the before-and-after tables, what failed
and the release run are in the run record Release 1.1, and the review rows G1 to G5 and V1 to V5.

The outline is fixed by the specification's limits at a die of at most 41,000 um2. The 52% starting
utilization gives a core of 250.78 x 156.60 um (39,272 um2) in a die of 254.85 x 160.78 um
(40,974 um2), which 1.1 keeps as fixed areas. The figures below come from signoff-13, the release run
of 1.1 (signoff-18 gave each of them again), unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - sign-off checks, signoff-13 (whole release run of 1.1, 8ee5851)
     - SIGNOFF PASS under ``--release``: 29 checks pass (lock, placement, size, structure, grid,
       design, crossings, macros, equiv, lvs, electrical, parasitics, corners, slack, bench,
       coverage, rtl, power, ir, routing, gatesim, drc, mutants, exceptions, clocks, constrained,
       sdc, goals, record). Frozen, antenna, rebuilt, levels and faults are not applicable (nothing
       frozen, no antenna rules in the kit, no committed views, no hardened blocks, no faults
       listed). No pending list. Timing audits 74.5 and 72.7 minutes of 240.
   * - own checks in the same ``make signoff``
     - all 12 steps pass: signoff-run, reports, cell-kinds, scan-sim (40 chains), reset-check,
       handoff, check-handoff-cases, check-pins, check-pins-cases, check-cases, check-assertions,
       check-cases-layout
   * - release 1.1 goals
     - sign-off goals (7 items) pass; ``make cell-kinds`` goals pass (92,537 placed cells, 1,909 hold
       buffers, 0 on transmit outputs); ``make reports`` goal rows pass at SS and FF
   * - bad input for the cell-kinds goals (cfc26fe, after the release commit)
     - ``make check-cases-cell-kinds`` on the release layout fails as expected, with all three goal
       rows missed
   * - mutants and coverage, signoff-13
     - 28 of 30 (93%) and 20 of 20 (100%) caught; survivors 5 and 10, argued equivalent in the
       testbench notes. Coverage 99.61% of lines and 98.98% of branches; gatesim 24 of 24
   * - CI (``make ci``, clean clone of 8ee5851, empty HOME)
     - 6 passed, 0 failed, 20 minutes (run beside the release run's sign-off); its equivalence proof
       of the placed netlist passed
   * - protocol models (``make model``)
     - pass: message model 3.2 M states, pipeline model 148 k states (not run again for 1.1, whose
       RTL is unchanged)
   * - tracker sizes 24 and 48 (``make tracker-sizes``)
     - elaborate and pass the reset check (on 5651736's RTL)
   * - design review
     - rows R1 to R11, P1 to P6, M1, M2 and F1 to F10 closed; F4 with mutants 5 and 10 argued
       equivalent, F8 closed in the documents only; release 1.1 rows G1 to G5 and V1 to V5, V3 open
       and listed (see the review table)
   * - DRC
     - 0 violations on the 89 of 442 windows that sign-off's deck samples; 76,565 markers in 16 rules
       that stock blocks break too, not judged
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins (0 opens,
       0 shorts), and extracted no device.
   * - SRAM timing and power
     - rest on typical-only views with a 10% derate and the specification's power estimates, so
       those figures are estimates
   * - size
     - 81,552 synthesized and 92,537 placed cells against the first plan's 52,000 (ceiling 104,000);
       33 tracker entries. The run record Release 1.1 gives layout's additions by kind against 1.0's.

Every target of the specification against its measured figure in release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 34 20 32 14

   * - target (the specification's)
     - limit
     - measured
     - run
   * - read throughput
     - 4.0 cycles per line
     - 4.000
     - signoff-13 bench, workload
   * - write throughput
     - 4.0 cycles per line
     - 4.000
     - same
   * - upstream round trip
     - 128 cycles
     - 128
     - same
   * - first sector snoop after the FIFO
     - 7 cycles
     - 7
     - same, snoop
   * - setup slack, func, SS / TT / FF
     - 0 ps
     - +61.4 / +137.1 / +142.5 ps
     - signoff-13, extracted
   * - setup slack, shift, SS / TT / FF
     - 0 ps
     - +39.45 / +180.4 / +258.0 ps
     - signoff-13
   * - hold slack, func and shift, SS / TT / FF
     - 0 ps
     - +13.7 / +8.2 / +3.1 ps
     - signoff-13
   * - core_clk insertion from the corner pin, SS / FF
     - 350 ps
     - 303.7 / 193.5 ps
     - signoff-13, ``make reports``
   * - core_clk skew, SS / FF
     - 80 ps
     - 41.8 / 26.0 ps
     - signoff-13, ``make reports``
   * - receive forwarded-clock insertion, worst lane, SS / FF
     - 120 ps
     - 91.9 (rx3) / 50.8 ps (rx3)
     - signoff-13, ``make reports``
   * - receive capture-flop spread, worst lane, SS / FF
     - 20 ps
     - 2.8 (rx0) / 3.1 ps (rx0)
     - signoff-13, ``make reports``
   * - transmit data-to-clock skew at the pins, every lane, SS / FF
     - within ±130 ps (release 1.1 goal ±50 ps)
     - -24.8 (tx0) to +25.5 (tx0) / -18.8 (tx0) to +8.5 ps (tx0)
     - signoff-13, ``make reports``
   * - tx_fclk pin spread, SS / FF
     - 100 ps
     - 9.4 / 7.2 ps
     - signoff-13, ``make reports``
   * - Gray pointer bit-to-bit skew, worst, SS / FF
     - 500 ps
     - 81.7 / 37.9 ps (rx2 read pointer)
     - signoff-13, ``make reports``
   * - SLVT share of cells
     - 32%
     - 4.8%
     - signoff-13, ``make reports``
   * - aspect ratio, starting utilization
     - 1.6:1, 52%
     - 1.601:1 (core 250.78 x 156.60 um, 39,272 um2; die 254.85 x 160.78 um, 40,974 um2)
     - signoff-13
   * - die area (the outline's goal)
     - at most 41,000 um2
     - 40,973.9 um2
     - signoff-13
   * - routing layers
     - signals M2 to M7, power M8 and M9
     - as set; sign-off's routing check passes
     - signoff-13
   * - static IR drop, VDD / VSS
     - 3%
     - 2.87% / 2.54%
     - signoff-13
   * - power on the workload, TT
     - none
     - 101.2 mW (SRAMs 73.9 mW as the specification estimates them)
     - signoff-13

The clock and lane targets are measured by ``scripts/target_report.tcl`` on the final DEF with
openroad's extraction, since sign-off does not measure them. The report gives one table a corner,
with a row for every lane, and the run record Release 1.1 holds an excerpt of both tables of
signoff-13. Each transmit pin's skew is read from the timer's setup and hold checks of its pin
window, so the 5% derates apply and the clock path that data and forwarded clock share counts once.
There is one level, so there is no flat timing across a hierarchy. The receive capture flops are
clocked apart from their lane's other registers on purpose and are listed under
``[[timing.offset]]`` in the sign-off configuration.

Release 1.1 has these known weaknesses:

* 952 hold buffers at SRAM inputs where 1.0 had 1,618, as the repair places them, with their hold
  resting on typical-only views (two SRAM inputs hold at under 5 ps at FF). The run record Release
  1.1 has this and the next five items.
* Hold is +3.1 ps against 1.0's +6.9 ps.
* Shift SS setup is +39.45 ps against +134.6 ps, on a lane reset crossing under its bound.
* reg_clk's hand-off reference register is 67 ps later than 1.0's, which no target covers.
* The transmit delay was sized once and not swept.
* About 230 hold buffers remain on the receive holding queue.
* 76,565 DRC markers in 16 unjudged rules against 67,392 in 15 (run records Release 1.1 and Release
  runs).
* The stale READ of F9 is reached by the bench only from seed 2 (review row F9, testbench notes).
* The aligner needs the receive lanes within about one core cycle of each other, derived and not
  simulated beyond 0.66 ns (integration notes, Lane offset).
* The aligner's search never starts when alignment beats stand at the FIFO heads in three of every
  four cycles, and LINK_ALIGN has no time-out (design review row V5, found in release 1.3's runs).
* The routed ECO's final check for unbuffered ports (``flow/eco.tcl``) has not been seen to fail on a
  bad input.

Release 1.0.1 and 1.0
---------------------

The RTL was frozen at commit 6b8ffa1. Two changes followed, each with its reason in its commit and in
the run records: the overflow assertions judge only after their domain's first reset (1ec6786,
simulation only, netlist unchanged), and a READ loads into the upstream control register only while
the link is up (5651736, from the failing gate-level run of signoff-6). Release 1.1 changed no RTL.

Release 1.0.1 (commit 5912c27) has exactly 1.0's layout. It made the timing audit finish within its
time-out (run record Timing audit time, review row F10). Its release run signoff-11 gave SIGNOFF PASS
under ``--release`` with 28 checks passed. The lock was not applicable in that clone and passed in
``signoff run --only lock`` on the same commit, and every own step passed. Release 1.0 and the two
release runs that failed before it (signoff-6, signoff-8) are in the run record Release runs.
