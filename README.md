# Rushlight-CTB

Rushlight-CTB is the coherence-domain translation bridge between the SoC's CHI fabric, which keeps coherence
on 64-byte sectors, and an accelerator cluster that works on 128-byte lines. Toward the fabric it is the home
node of the accelerator's address range, with a sector directory of what the CPU cluster holds. Toward the
accelerator it is one caching agent on a four-lane source-synchronous link. It is built in ASAP7 at a
937.5 MHz core clock as one flat level, `rushlight_ctb`, with 4 directory SRAMs and 8 line-buffer SRAMs,
and `TRACKER_ENTRIES` = 33.

![Routed layout with the cells coloured by unit: directory SRAMs D0 to D3 on the north edge, line-buffer SRAMs L0 to L7 on the south edge](doc/layout.png)

The picture is the routed layout of release 1.1 (build int5, whose final DEF the release run
signoff-13 rebuilt byte for byte), with each cell coloured by the unit whose registers it feeds
(`make picture`). It keeps the outline, pins and macro places of release 1.0.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.2 (ECO lane_errors) | f7315aa | signoff-18 | **SIGNOFF PASS** under `--release` for both configurations (1.1's and the ECO's) in one `make signoff`, from a clean clone with an empty HOME, nothing pending; every own step of both passed and every 1.2 target is met. This is the signed-off release |
| 1.1 | 8ee5851 | signoff-13 | **SIGNOFF PASS** under `--release`, from a clean clone with an empty HOME, nothing pending; every own step passed and every release target is met. The signed-off release until 1.2; signed off again in 1.2's release run |
| 1.0.1 | 5912c27 | signoff-11 | SIGNOFF PASS under `--release`, from a clean clone with an empty HOME; every own step passed. The signed-off release until 1.1 |
| 1.0 | 23bfb75 | signoff-9 | SIGNOFF PASS under `--release`. Run again from a clean clone on another machine of the same kind, its sign-off timed out in its timing audit (60 minutes), so four checks failed, while its layout and every figure reproduced |

Release 1.1 is commit 8ee5851 (tag `v1.1`). It rebuilds the layout on 1.0's outline and pins with the
same RTL, testbench and constraints: 92,537 placed cells against 99,599, 1,909 hold buffers against
8,481 (none on the transmit outputs), the transmit window within -24.8 to +25.5 ps at SS and -18.8 to
+8.5 ps at FF against +28.8 to +112.6 ps, func SS setup +61.4 ps against +40.1 ps, 101.2 mW against
102.0 mW, and every lane, clock and own target met. It was the signed-off release until 1.2. From a clean clone of 8ee5851 under the project's
folder with an empty HOME, `make signoff SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** (run signoff-13,
2 hours 5 minutes): 29 checks passed, the lock among them. The sign-off command took 94 minutes and its
timing audits 74.5 (func) and 72.7 (shift) of their 240, with the CI run of the same commit beside them
for its first 20; the project's own steps took the last 27 minutes. The final DEF is byte-identical to
that of build int5, on which the record was renewed (signoff-12, `--record`), and the clock, lane and
cell reports are identical to int5's. The changes, their causes, the before-and-after tables, what
failed and the release run are in the run record Release 1.1, and the review rows G1 to G5 and V1 to
V5. Release 1.0.1 (commit 5912c27) has exactly 1.0's layout; it made the timing audit finish within its
time-out (run record Timing audit time, review row F10). Release 1.0 and the two release runs that
failed before it (signoff-6, signoff-8) are in the run record Release runs. Each release builds from
its own commit.

Estimates and what is not signed off:

- The SRAMs (`fakeram_256x128`, `fakeregfile_64x64`) have typical-corner timing views only, derated
  by 10%, and their power is the specification's estimate (2.6 and 1.4 mW). Every path, power and
  IR figure that touches them is an estimate.
- DRC ran on the 89 of the die's 442 windows that sign-off's deck samples, and 76,565 markers in 16
  rules that stock ASAP7 blocks break too are not judged (1.0: 67,392 in 15). ASAP7 has no LVS deck:
  sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- The static drop of 2.87% on VDD leaves 0.13 points of the 3% limit for the SoC's grid.
- The block has 81,552 synthesized and 92,537 placed cells against the first plan's 52,000 (the
  specification's section Size gives them by unit).
- Mutants 5 and 10 survive; the testbench notes argue that both are equivalent to the design, which
  no tool has proved.
- The GDS holds the SRAMs as the kit's empty abstract cells; the chip's merge supplies their layout.

Known weaknesses of release 1.1: 952 hold buffers at SRAM inputs where 1.0 had 1,618, as the repair
places them, with their hold resting on typical-only views (two SRAM inputs hold at under 5 ps at
FF); hold +3.1 ps against 1.0's +6.9 ps; shift SS setup +39.45 ps against +134.6 ps, on a lane reset
crossing under its bound; reg_clk's hand-off reference register 67 ps later than 1.0's, which no
target covers; 76,565 DRC markers in 16 unjudged rules against 67,392 in 15; the transmit delay was
sized once and not swept; about 230 hold buffers remain on the receive holding queue; the stale READ
of F9 is reached by the bench only from seed 2; the aligner needs the receive lanes within about one
core cycle of each other, derived and not simulated beyond 0.66 ns; the ECO's final check for
unbuffered ports has not been seen to fail on a bad input.

## Release 1.2

Release 1.2 adds the register LANE_ERRORS at 0x002C, which records which receive lane had a corrected
or an uncorrectable error (bits 0 to 3 and 4 to 7, write 1 to clear), and raises the register map
revision in ID to 0x4354_4202. The [interface specification](doc/interface.rst) gives both in its
section Register port, marked as from release 1.2. It is a functional ECO on release 1.1's routed
database, so 1.1's RTL, testbench, constraints and layout scripts are unchanged and `make` still
rebuilds 1.1's final DEF byte for byte. The change is in [eco/lane_errors/](eco/lane_errors):
`rtl.patch` and `tb.patch`, which make applies to a copy of `rtl/` and `tb/` under
`build/lane_errors/src`, and `eco.tcl`, which edits 1.1's routed database. Its sign-off configuration
is `signoff/rushlight_ctb_lane_errors.toml`, with the same locked limits, a frozen table against 1.1's
final DEF, nine planted faults in the changed logic and the 1.2 goals. The run record Release 1.2
has the cone count, the ECO's figures and every endpoint that moved, and the review rows K1 to K5,
L1 to L3 and F11 the review of the change.

Release 1.2 is commit f7315aa (tag `v1.2`). From a clean clone of it under the project's folder with
an empty HOME, `make signoff SIGNOFF_ARGS=--release` (run signoff-18, 3 hours 52 minutes) gave
**SIGNOFF PASS** for both configurations: 1.1's with 29 checks and its record of signoff-13, the
ECO's with 31 checks (frozen, faults and record among them), nothing pending, and every own step of
both passed. Both final DEFs were byte-identical to those of the record run signoff-17. The two
sign-off commands ran side by side with four threads each, 1.1's for 135 minutes and the ECO's for
173, and used at most 41.6 GB. The figures in the table below are signoff-18's unless a row says
otherwise.

The development runs: signoff-14 ran both configurations side by side in `make signoff`; the machine
ran out of memory 56 minutes in (two other layout jobs ran beside it) and the ECO's sign-off command
was killed after 19 of its checks had passed, while 1.1 gave SIGNOFF PASS and every own step of both
releases passed. signoff-15 ran the function checks and the planted faults on the final testbench
patch. signoff-16, the ECO's first record run, was stopped 79 minutes in with 23 checks passed.
signoff-17, the last development run, was `make signoff` with `--record` for the ECO from an empty
build: at six threads each the two sign-off runs used 46.6 GB of the machine's 47 ten minutes in, and
the kernel killed the 1.1 run, whose processes had been given the highest out-of-memory score so that the record run would survive; the ECO's run went on
alone (SIGNOFF PASS, 30 checks, the record renewed, in 125 minutes; 23.3 GB at most from its twelfth minute on). `make signoff` now gives each run four threads. Run records: Release 1.2 in
[runs/](runs/README.rst).

| item | 1.1 (signoff-13) | 1.2 target | 1.2 measured | run |
|---|---|---|---|---|
| frozen: ports, pins, pin order, outline, no start cell moved | nothing frozen | unchanged; cells_moved 0; removals only where dead, listed | pass: 0 start cells moved or resized, 44 removed (listed under `except`) | signoff-18 |
| cells added | | at most twice the cone (486) | 491 | the ECO's report (signoff-18's build) |
| sign-off setup, func SS | +61.4 ps | at least +51.4 ps | +61.5 ps (TT +137.1, FF +142.5; shift SS +39.45 as 1.1) | signoff-18 (and signoff-17) |
| sign-off hold, every mode and corner | +3.1 ps | at least 0 | +3.1 ps (func FF and shift FF; func SS +19.7, shift SS +13.7) | signoff-18 (and signoff-17) |
| mission targets, per-lane report, transmit goal of ±50 ps | pass | pass on the ECO's DEF | pass, every row; tx skew -24.8 to +25.5 ps (SS), core_clk insertion 303.7 / 193.5 ps, as 1.1 within 0.1 ps | signoff-18, `make lane-errors-reports` |
| workload power, TT | 101.2 mW | at most 102.0 mW | 101.3 mW (SRAMs 73.9 mW) | signoff-18 (and signoff-17) |
| static drop VDD / VSS | 2.87% / 2.54% | at most 3% | 2.87% / 2.54% | signoff-18 (and signoff-17) |
| equiv and rtl | pass | pass against the patched RTL and its netlist | pass (rtl: 63 of 74,804 points on random cycles, as in 1.1) | signoff-18 |
| scan | 40 chains | every chain passes `make scan-sim` on the ECO netlist, one domain each; chain table renewed | pass, 40 chains; chains 4, 7, 8 and 30 changed (integration notes, section Release 1.2) | signoff-18 |
| check-pins | pass | the ECO's DEF and LEF held to 1.0's pin tables | pass | signoff-18 |
| planted faults | none listed | each fails the bench | 9 of 9 fail the bench, the clear priority through the RTL's assertion | signoff-18 (and signoff-15, signoff-17) |
| hand-off read-back, func SS setup | +48.69 ps | | +48.65 ps | signoff-18 |

Known weaknesses of release 1.2, besides 1.1's: a lane reset with `rx_fclk` stopped and released
before the clock returns can leave the link waiting, in about one phase in 16 (review row F11; in
the RTL of every release, and not fixed by this ECO); a hand-made variant of the new logic that keeps
the per-lane uncorrectable event flops through a core reset survives the bench; a clear that wins
over a set in the same cycle is caught only by the RTL's assertion, since from the ports it looks
like a correct clear one cycle later; the changed cones were found by random simulation, not by
proof (sign-off's `equiv` and `rtl` decide); no start cell was resized; 47 new cells stand up to
26.5 um from their first spot; chains 8 and 30 are eight flops longer than the other `core_clk`
chains; `make cell-kinds` cannot sort the ECO's cells; and the two sign-off runs of `make signoff`
fit the machine's 47 GB only at four threads each.

The picture at the top is 1.1's layout; 1.2 adds 491 cells to it and moves none, so no picture of
its own was drawn. Both sign-off runs side by side need most of the machine's 47 GB: run nothing
beside them.

## Status

The RTL was frozen at commit 6b8ffa1. Two changes followed, each with its reason in its commit and in
the run records: the overflow assertions judge only after their domain's first reset (1ec6786,
simulation only, netlist unchanged), and a READ loads into the upstream control register only while
the link is up (5651736, from the failing gate-level run of signoff-6). Release 1.1 changed no RTL.
The outline is fixed by the specification's limits at a die of at most 41,000 um2; the 52% starting
utilization gives a core of 250.78 x 156.60 um (39,272 um2) in a die of 254.85 x 160.78 um
(40,974 um2), which 1.1 keeps as fixed areas. The figures below come from signoff-13, the release run
of 1.1 (signoff-18 gave each of them again), unless a row says otherwise.

| item | state |
|---|---|
| sign-off checks, signoff-18 (whole release run of 1.2, f7315aa) | SIGNOFF PASS under `--release` for both configurations in one `make signoff`: 1.1's 29 checks (record 20 of 20) and the ECO's 31 (frozen 6 of 6, faults 9 of 9, goals 7 of 7, record 20 of 20); antenna, rebuilt and levels not applicable to either, frozen and faults not to 1.1; no pending list |
| own checks in the same `make signoff` | all 18 steps pass: both sign-off runs, 1.1's eleven (reports, cell-kinds, scan-sim, reset-check, handoff, check-handoff-cases, check-pins, check-pins-cases, check-cases, check-assertions, check-cases-layout) and the ECO's five (lane-errors-reports, -scan-sim, -reset-check, -handoff, -check-pins) |
| sign-off checks, signoff-13 (whole release run of 1.1, 8ee5851) | SIGNOFF PASS under `--release`: 29 checks pass (lock, placement, size, structure, grid, design, crossings, macros, equiv, lvs, electrical, parasitics, corners, slack, bench, coverage, rtl, power, ir, routing, gatesim, drc, mutants, exceptions, clocks, constrained, sdc, goals, record); frozen, antenna, rebuilt, levels and faults not applicable (nothing frozen, no antenna rules in the kit, no committed views, no hardened blocks, no faults listed); no pending list; timing audits 74.5 and 72.7 minutes of 240 |
| own checks in the same `make signoff` | all 12 steps pass: signoff-run, reports, cell-kinds, scan-sim (40 chains), reset-check, handoff, check-handoff-cases, check-pins, check-pins-cases, check-cases, check-assertions, check-cases-layout |
| release 1.1 goals | sign-off goals (7 items) pass; `make cell-kinds` goals pass (92,537 placed cells, 1,909 hold buffers, 0 on transmit outputs); `make reports` goal rows pass at SS and FF |
| bad input for the cell-kinds goals (cfc26fe, after the release commit) | `make check-cases-cell-kinds` on the release layout: fails as expected, all three goal rows missed |
| sign-off checks, signoff-11 (whole release run of 1.0.1, 5912c27) | SIGNOFF PASS under `--release`: 28 checks pass; lock not applicable in that clone and passed in `signoff run --only lock` on the same commit; every own step passed |
| mutants and coverage, signoff-13 | 28 of 30 (93%) and 20 of 20 (100%) caught; survivors 5 and 10, argued equivalent in the testbench notes. Coverage 99.61% of lines and 98.98% of branches; gatesim 24 of 24 |
| CI (`make ci`, clean clone of 8ee5851, empty HOME) | 6 passed, 0 failed, 20 minutes (run beside the release run's sign-off); its equivalence proof of the placed netlist passed |
| protocol models (`make model`) | pass: message model 3.2 M states, pipeline model 148 k states (not run again for 1.1, whose RTL is unchanged) |
| tracker sizes 24 and 48 (`make tracker-sizes`) | elaborate and pass the reset check (on 5651736's RTL) |
| design review | rows R1 to R11, P1 to P6, M1, M2 and F1 to F10 closed; F4 with mutants 5 and 10 argued equivalent, F8 closed in the documents only; release 1.1 rows G1 to G5 and V1 to V5, V3 open and listed (see the review table) |
| DRC | 0 violations on the 89 of 442 windows that sign-off's deck samples; 76,565 markers in 16 rules that stock blocks break too, not judged |
| LVS | ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins (0 opens, 0 shorts), and extracted no device |
| SRAM timing and power | rest on typical-only views with a 10% derate and the specification's power estimates, so those figures are estimates |
| size | 81,552 synthesized and 92,537 placed cells against the first plan's 52,000 (ceiling 104,000); 33 tracker entries. The run record Release 1.1 gives layout's additions by kind against 1.0's |

## Targets against measured results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| read throughput | 4.0 cycles per line | 4.000 | signoff-13 bench, workload |
| write throughput | 4.0 cycles per line | 4.000 | same |
| upstream round trip | 128 cycles | 128 | same |
| first sector snoop after the FIFO | 7 cycles | 7 | same, snoop |
| setup slack, func, SS / TT / FF | 0 ps | +61.4 / +137.1 / +142.5 ps | signoff-13, extracted |
| setup slack, shift, SS / TT / FF | 0 ps | +39.45 / +180.4 / +258.0 ps | signoff-13 |
| hold slack, func and shift, SS / TT / FF | 0 ps | +13.7 / +8.2 / +3.1 ps | signoff-13 |
| core_clk insertion from the corner pin, SS / FF | 350 ps | 303.7 / 193.5 ps | signoff-13, `make reports` |
| core_clk skew, SS / FF | 80 ps | 41.8 / 26.0 ps | signoff-13, `make reports` |
| receive forwarded-clock insertion, worst lane, SS / FF | 120 ps | 91.9 (rx3) / 50.8 ps (rx3) | signoff-13, `make reports` |
| receive capture-flop spread, worst lane, SS / FF | 20 ps | 2.8 (rx0) / 3.1 ps (rx0) | signoff-13, `make reports` |
| transmit data-to-clock skew at the pins, every lane, SS / FF | within ±130 ps (release 1.1 goal ±50 ps) | -24.8 (tx0) to +25.5 (tx0) / -18.8 (tx0) to +8.5 ps (tx0) | signoff-13, `make reports` |
| tx_fclk pin spread, SS / FF | 100 ps | 9.4 / 7.2 ps | signoff-13, `make reports` |
| Gray pointer bit-to-bit skew, worst, SS / FF | 500 ps | 81.7 / 37.9 ps (rx2 read pointer) | signoff-13, `make reports` |
| SLVT share of cells | 32% | 4.8% | signoff-13, `make reports` |
| aspect ratio, starting utilization | 1.6:1, 52% | 1.601:1 (core 250.78 x 156.60 um, 39,272 um2; die 254.85 x 160.78 um, 40,974 um2) | signoff-13 |
| die area (the outline's goal) | at most 41,000 um2 | 40,973.9 um2 | signoff-13 |
| routing layers | signals M2 to M7, power M8 and M9 | as set; sign-off's routing check passes | signoff-13 |
| static IR drop, VDD / VSS | 3% | 2.87% / 2.54% | signoff-13 |
| power on the workload, TT | none | 101.2 mW (SRAMs 73.9 mW as the specification estimates them) | signoff-13 |

The clock and lane targets are measured by `scripts/target_report.tcl` on the final DEF with openroad's
extraction; sign-off does not measure them. The report gives one table a corner, with a row for every
lane: the run record Release 1.1 holds an excerpt of both tables of signoff-13. Each transmit pin's
skew is read from the timer's setup and hold checks of its pin window, so the 5% derates apply and
the clock path that data and forwarded clock share counts once. There is one level, so there is no flat timing across
a hierarchy. The receive capture flops are clocked apart from their lane's other registers on purpose
and are listed under `[[timing.offset]]` in the sign-off configuration. Runs, commits and records are
in [runs/](runs/README.rst).

## Building and testing

The test command, which CI runs, is `make ci`: sign-off's lock, design, bench, coverage and mutants checks,
release 1.2's patched copy through the lock, design and bench checks of its configuration, the simulation checks and the overflow assertions on their bad inputs,
synthesis through global and detailed placement with the flow's gate, the floorplan and scan check with
its bad-input cases, the equivalence proof of the placed netlist, and sign-off's early check of the placed
DEF (about 15 minutes on 8 threads). `make` builds through the clock tree; `make final gds` continues to
the routed database and GDS. `make signoff` rebuilds the level to GDS and release 1.2's ECO on it, runs the sign-off command on both
configurations side by side, and then the project's own checks of each (for the ECO `make
lane-errors-reports`, `lane-errors-scan-sim`, `lane-errors-reset-check`, `lane-errors-handoff` and
`lane-errors-check-pins`). For 1.1 they are `make reports` for the clock and lane targets, `make scan-sim`, `make
reset-check` and the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, and
constraints of both modes at SS and FF that stand alone, with the port budgets resolved to delays on this
layout). `make tracker-sizes` elaborates and runs the RTL at 24 and 48 tracker entries. `make unit-size`
counts the synthesized cells by unit, `make cell-kinds` sorts the cells that layout added by kind, `make
picture` draws the layout and `make model` runs the protocol models (Debian package `rumur`, outside CI).
Results go to `build/`.

The project's own checks are also run on deliberate bad inputs in `tests/cases`. Each bad input must make
its check fail with the message on its `Expect` line, or with every one where it has several. The
floorplan cases take seconds on the placed DEF and run in CI. The target report cases need the routed
DEF and take about two minutes each, and the cell-kinds case on the routed database about five, so they run
outside CI, and `make check-cases-layout` runs all three kinds of layout case. `make signoff` runs every case after its check.

| check | target | bad inputs in `tests/cases` | cases run by |
|---|---|---|---|
| clock and lane targets at SS and FF (`scripts/target_report.tcl`) | `make reports` | `targets_tx_data_late` (one transmit pin 200 ps late), `targets_tx_fclk_late` (one forwarded clock 150 ps late), `targets_rx_capture_spread` (one capture flop clocked 40 ps late), `targets_gray_pointer_skew` (one pointer bit 600 ps late) | `make check-cases-targets` |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | `make check-floorplan` | `floorplan_chi_pin_east` (a CHI pin on the east edge), `floorplan_scan_chain_broken` (a scan input left open) | `make check-cases-floorplan` |
| release 1.1 goals of cell counts (placed cells, hold buffers, none on transmit outputs) | `make cell-kinds` | `cell_kinds_transmit_hold` (2,500 hold buffers strung on four transmit outputs in memory); the 1.0 layout (route-8) also failed all three rows | `make check-cases-cell-kinds` (part of `make check-cases-layout`) |
| outline, pin names, layers and shapes against the integration notes' pin tables (release 1.0's), in the final DEF and the LEF abstract | `make check-pins`, after `make handoff` | DEF: `pins_core_clk_moved`, `pins_die_wider` (die 1 um wider), `pins_pin_moved_one_track` (one CHI pin moved one M4 track); LEF: `pins_abstract_die_wider`, `pins_abstract_pin_moved` | `make check-pins-cases`, after `make handoff` |
| hand-off constraints, read back and compared | `make handoff` | `handoff_misspelt_port.sdc`, `handoff_moved_delay.sdc`, `handoff_removed_delay.sdc` | `make check-handoff-cases`, after `make handoff` |
| scan shift simulation | `make scan-sim` | `scan_chain_open.v`, `scan_chain_swapped.v` | `make check-cases` |
| four-state reset check | `make reset-check` | `reset_check_credit_count.patch` (a credit counter without reset) | `make check-cases` |
| overflow assertions in a testbench of their own (see the testbench notes) | `make check-assertions` | the overflow cases of `overflow_assertions_tb.sv`, `overflow_assertions_ungated.patch` | `make check-assertions` |

The tools that the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the OpenROAD flow scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator, Rumur, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst), with the floorplan and clocking
- [Interface specification](doc/interface.rst): ports, formats, registers and ordering
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Protocol models](model/README.rst), [testbench](tb/README.rst), [runs](runs/README.rst)
