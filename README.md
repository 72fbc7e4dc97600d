# Rushlight-CTB

Rushlight-CTB is the coherence-domain translation bridge between the SoC's CHI fabric, which keeps coherence
on 64-byte sectors, and an accelerator cluster that works on 128-byte lines. Toward the fabric it is the home
node of the accelerator's address range, with a sector directory of what the CPU cluster holds. Toward the
accelerator it is one caching agent on a four-lane source-synchronous link. It is built in ASAP7 at a
937.5 MHz core clock as one flat level, `rushlight_ctb`, with 4 directory SRAMs and 8 line-buffer SRAMs,
and `TRACKER_ENTRIES` = 33.

![Routed layout with the cells coloured by unit and the cells of the ECO lane_restart marked in white: directory SRAMs D0 to D3 on the north edge, line-buffer SRAMs L0 to L7 on the south edge](doc/layout.png)

The picture is the routed layout of release 1.3's ECO (run eco-lr-5, `make lane-restart-picture`),
with each cell coloured by the unit whose registers it feeds. The cells that the ECO added to 1.2's
layout are drawn as white squares larger than a cell, so that they show at this scale (66 marked,
as the ECO's report counts, most of them in the receive lanes' fences on the east edge). Every layout since
release 1.0 keeps its outline, pins and macro places, and release 1.2 added 491 cells to 1.1's.

## Releases

| release | commit | sign-off run | verdict |
|---|---|---|---|
| 1.3 (ECO lane_restart) | pending | signoff-20 (development, 4affd35's record) | not released: SIGNOFF PASS in the development run, but its release run has not been made and the bench time target is missed on this machine |
| 1.2 (ECO lane_errors) | f7315aa | signoff-18 | **SIGNOFF PASS** under `--release` for both configurations; the signed-off release |
| 1.1 | 8ee5851 | signoff-13 | **SIGNOFF PASS** under `--release`; signed off again in signoff-18 |
| 1.0.1 | 5912c27 | signoff-11 | SIGNOFF PASS under `--release` |
| 1.0 | 23bfb75 | signoff-9 | SIGNOFF PASS under `--release`; a later run from a clean clone timed out in its timing audit |

Release 1.3 fixes the lane clock restart fault of design review row F11 as a functional ECO,
lane_restart, on release 1.2's routed layout ([eco/lane_restart/](eco/lane_restart), sign-off
configuration `signoff/rushlight_ctb_lane_restart.toml`). In that fault a lane reset with `rx_fclk`
stopped and released before the clock returns can leave the link waiting. Its development runs are
in the run record Release 1.3, among them the sign-off run signoff-20, which passed and wrote the
record of its configuration. Release 1.2
added the register LANE_ERRORS as the ECO lane_errors on 1.1's routed database
([eco/lane_errors/](eco/lane_errors)). Both ECOs run the common ECO stage of [eco/](eco).
Each release's scope, runs, figures and weaknesses are in [runs/releases.rst](runs/releases.rst).

## Targets of release 1.3

The 1.2 figures come from the release run signoff-18 on commit f7315aa, except the bench time, which
is signoff-15's. The 1.3 figures come from development runs (run record Release 1.3): the sign-off
figures from signoff-20 on commit 44f9db1, whose layout is unchanged at this README's commit, the
rest from the runs named. They are not release figures until the release run.

| item | 1.2 (signoff-18) | 1.3 target | 1.3 measured | run |
|---|---|---|---|---|
| `[frozen]` against 1.2's final DEF | | ports, pins, pin order and outline unchanged; cells_moved 0; removals only of dead cells, listed with the reason | pass (6 of 6): 8 dead cells under `except`, none moved | signoff-20 |
| cells added | | at most twice the cone | 66, against 66 (cone of 33 new cells; four of them hold buffers for the new flops' earlier clock) | eco-lr-5, runs/cell_kinds_1_3.txt |
| sign-off setup, func SS | +61.5 ps | at or above +51.5 ps | +61.5 ps | signoff-20 |
| sign-off setup, worst of every mode and corner (shift SS, the lane reset crossing) | +39.45 ps | at or above +29.45 ps | +52.37 ps (shift SS) | signoff-20 |
| sign-off hold, every mode and corner | +3.1 ps | at or above 0 | +3.08 ps | signoff-20 |
| every mission target, the per-lane report, the ±50 ps transmit goal | pass | pass on 1.3's DEF, the new flops within their lanes' insertion limit | pass: the new flops 87.9 to 92.5 ps at SS on the capture leaves (reports-lr-1: 126.7 to 153.0 ps), capture insertion 89.2 to 92.5 ps, spread 2.7 to 2.9 ps | reports-lr-2 |
| workload power, TT; static drop VDD / VSS | 101.3 mW; 2.87% / 2.54% | at or below 102.0 mW; at or below 3% | 101.31 mW; 2.872% / 2.542% | signoff-20 |
| equiv and rtl | pass | pass against the twice-patched RTL and its netlist | pass | signoff-20 |
| scan | 40 chains | every chain passes `make scan-sim` on 1.3's netlist, one clock domain each; chain table renewed | pass, receive chains 895; table in the integration notes | own-lr-2 |
| check-pins | pass | 1.3's DEF and LEF abstract held to 1.0's pin tables | pass | own-lr-2 |
| lane reset model | none | passes on the fix; fails on the 1.2 logic | pass: the fix at every ratio, 1.2's logic fails liveness, every listed variant fails | model-lr-3, own-lr-2 |
| faults | 9 of 9 | every listed fault fails its check | 6 of 6, the two for mutants 1 and 104 included | signoff-20 |
| bench time | 29.6 s (signoff-15) | within its 40 s budget | **missed** on this machine: 42.6 s run after run (1.2's unchanged bench 40.7 s there), 44 s in a CI run of 42f751e with nothing beside it, 46 s in signoff-20; 38.8 s in an earlier session's CI run | bench-lr-3, ci-lr-4, signoff-20, ci-lr-1 |

Every target of the specification, with its figure, is in [runs/releases.rst](runs/releases.rst)
under Release 1.1 (signoff-13). Release 1.2 passed every one of them again on its own DEF
(signoff-18), with the clock and lane figures within 0.1 ps of 1.1's.

## Estimates and what is not signed off

Release 1.3 is not signed off until its release run gives SIGNOFF PASS with every target met, and
until then 1.2 is the signed-off release. Of the figures above:

- The SRAMs (`fakeram_256x128`, `fakeregfile_64x64`) have typical-corner timing views only, derated
  by 10%, and their power is the specification's estimate (2.6 and 1.4 mW). Every path, power and
  IR figure that touches them is an estimate.
- DRC ran on the 89 of the die's 442 windows that sign-off's deck samples, and 76,565 markers in 16
  rules that stock ASAP7 blocks break too are not judged. ASAP7 has no LVS deck, so sign-off traced
  the GDS's metal and vias to the cells' pins and extracted no device.
- The static drop of 2.87% on VDD leaves 0.13 points of the 3% limit for the SoC's grid
  (integration notes).
- The block has 81,552 synthesized and 92,537 placed cells (1.2: 92,984) against the first plan's
  52,000 (the specification's section Size gives them by unit).
- Mutants 5 and 10 survive. The testbench notes argue that both are equivalent to the design, which
  no tool has proved.
- The GDS holds the SRAMs as the kit's empty abstract cells, and the chip's merge supplies their layout.

Open weaknesses:

- The lane clock restart fault is in the RTL of releases 1.0 to 1.2 (design review row F11,
  integration notes). Software that finds the link down after a lane clock restart asserts
  `link_rst_n` again. Release 1.3's fix is not signed off: its release run has not been made, its
  bench takes 42.6 to 46 s on this machine against a budget of 40 s (release 1.2's own bench takes
  40.7 s here), and review rows Q4 (an untimed asynchronous assertion, argued harmless) and Q5
  (synchronizer flops on the scan chains) stay open.
- Design review row V5 (High, open): a probe of the bench with other lane phases left the link in
  LINK_ALIGN after a lane clock restart. The aligner's search needs two cycles with no alignment
  beat at any lane's FIFO head, and LINK_ALIGN has no time-out, so the link stays down until
  `link_rst_n` (integration notes, Lane offset). The cause of the lane's extra delay was not traced,
  and no release changes the aligner.
- The lane's other write-side flops (write pointer, holding queue, synchronizers, done flag) read
  127.6 to 154.0 ps of `rx_fclk` insertion at SS. The target report reads the capture flops, for
  which the specification's section Receive lanes sets the 120 ps, and 1.3's new flops, which now
  share the capture leaves (run record Release 1.3).
- Release 1.3 adds 66 cells, exactly twice its cone: no room is left for a further repair in it.
- Mutants 1 and 104 of 1.3's draw survive its bench; the lane testbench and two planted faults
  catch them (run record Release 1.3).
- From 1.1 (runs/releases.rst, Release 1.1, and the run record Release 1.1): hold buffers at SRAM
  inputs rest on typical-only views, hold is +3.1 ps against 1.0's +6.9 ps, shift SS setup is
  +39.45 ps on a lane reset crossing, reg_clk's hand-off reference register is 67 ps later than
  1.0's, the transmit delay was not swept, about 230 hold buffers remain on the receive holding
  queue, the stale READ of F9 is reached only from seed 2, the lane offset that the aligner takes is
  derived and not simulated beyond 0.66 ns, and the routed ECO's unbuffered-port check has not been
  seen to fail.
- From 1.2 (runs/releases.rst, Release 1.2, and the run record Release 1.2): a variant that keeps
  the per-lane uncorrectable event flops through a core reset survives the bench, a clear that wins
  over a set is caught only by the RTL's assertion, the changed cones were found by simulation, 47
  new cells stand up to 26.5 um from their first spot, chains 8 and 30 are eight flops longer,
  and the two sign-off runs fit the machine only at four threads each.

## Building and signing off

- `make` builds through the clock tree, and `make final gds` continues to the routed database and GDS.
  Results go to `build/`.
- `make ci` is the test command that CI runs, and `.ci/run` runs it in a fresh clone after checking
  that the tools are installed. It runs sign-off's lock, design, bench, coverage and mutants checks,
  release 1.3's copy with both releases' patches through its lock, design and bench checks, the simulation checks and the
  overflow assertions on their bad inputs, synthesis through global and detailed placement with the
  flow's gate, the floorplan and scan check with its bad-input cases, the equivalence proof of the
  placed netlist, and sign-off's early check of the placed DEF (about 15 minutes on 8 threads).
- `make signoff` rebuilds the level to GDS, release 1.2's ECO on it and release 1.3's ECO on that,
  holds 1.2's final DEF to signoff-18's digest, runs the sign-off command on 1.1's and 1.3's
  configurations side by side at four threads each (`SIGNOFF_LANE_ERRORS=1` adds 1.2's afterwards),
  and then the project's own checks of 1.1 and 1.3 (for the ECO `make lane-restart-reports`,
  `-check-cases-targets`, `-cell-kinds`, `-scan-sim`, `-reset-check`, `-handoff`, `-check-pins`, `-check-assertions` and
  `-model`). Run nothing beside it, since the two runs need most of the machine's 47 GB.
- `make model` runs the protocol models and the lane reset model (Debian package `rumur`), outside
  CI; `make lane-restart-model` runs the lane reset model's failing variants as well.
- The project's own checks are `make reports` (clock and lane targets), `make scan-sim`, `make
  reset-check`, `make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and the constraints of
  both modes) and `make check-pins`, and each has bad inputs in [tests/](tests/README.rst). `make
  tracker-sizes`, `make unit-size`, `make cell-kinds` and `make picture` elaborate the other tracker
  sizes, count cells by unit and by kind, and draw the layout.

The tools that the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the OpenROAD flow scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator, Rumur, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [Specification](doc/specification.rst), with the floorplan and clocking
- [Interface specification](doc/interface.rst): ports, formats, registers and ordering
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Protocol models](model/README.rst), [testbench](tb/README.rst), [bad inputs](tests/README.rst)
- [Releases](runs/releases.rst) and [runs](runs/README.rst)
