# Rushlight-CTB

Rushlight-CTB is the coherence-domain translation bridge between the SoC's CHI fabric, which keeps coherence
on 64-byte sectors, and an accelerator cluster that works on 128-byte lines. Toward the fabric it is the home
node of the accelerator's address range, with a sector directory of what the CPU cluster holds. Toward the
accelerator it is one caching agent on a four-lane source-synchronous link. It is built in ASAP7 at a
937.5 MHz core clock as one flat level, `rushlight_ctb`, with 4 directory SRAMs and 8 line-buffer SRAMs,
and `TRACKER_ENTRIES` = 33.

![Routed layout with the cells coloured by unit: directory SRAMs D0 to D3 on the north edge, line-buffer SRAMs L0 to L7 on the south edge](doc/layout.png)

The picture is release 1.4's routed layout (run layout-pf-5, `make port-fixes-picture`), with each
cell coloured by the unit whose registers it feeds. Every layout since release 1.0 keeps its outline,
pins and macro places.

## Releases

| release | commit | sign-off run | verdict |
|---|---|---|---|
| 1.4 (mends at the ports, laid out afresh) | pending | signoff-24 (development, 52b8ea4's record) | not released: SIGNOFF PASS in the development run and every own step passing; no release run has been made |
| 1.3 (ECO lane_restart) | not released | signoff-20 (development) | SIGNOFF PASS in development; its fix is part of 1.4 |
| 1.2 (ECO lane_errors) | f7315aa | signoff-18 | **SIGNOFF PASS** under `--release` for both configurations; the signed-off release |
| 1.1 | 8ee5851 | signoff-13 | **SIGNOFF PASS** under `--release`; signed off again in signoff-18 |
| 1.0.1 | 5912c27 | signoff-11 | SIGNOFF PASS under `--release` |
| 1.0 | 23bfb75 | signoff-9 | SIGNOFF PASS under `--release`; a later run from a clean clone timed out in its timing audit |

Release 1.4 mends faults of release 1.3's RTL that show at the ports (design review rows T1 to T6):
write credits after a link reset, register reads over a core reset, directory victims with a live
tracker entry, the snoop latency at some frame phases, write merging during a credit wait and the
WRITE id field. Its patch is amended so that the bridge serves every request and sends no WRITE
without a credit (rows W1, W3 and W12): a retried allocation no longer keeps the priority of a
read's first directory operation, a ReadUnique without its directory answer leaves the last free
line-buffer line to the entries that close or pin its set, and a WRITE leaves only while the write
credit count holds a credit, also after an ALIGN of 0. The mends are a patch applied after those of
releases 1.2 and 1.3 ([eco/port_fixes/](eco/port_fixes)), and its sign-off configuration is
`signoff/rushlight_ctb_port_fixes.toml`. An ECO on 1.3's routed layout could not route their cones
(6,560 cells), so the patched copy is laid out afresh by release 1.1's flow, followed by a shift
repair pass. The first form of the patch, without the amendment, builds at commit 835b067 (its
development run signoff-22). Releases 1.2 and 1.3, ECOs on the layouts of 1.1 and 1.2, stay in
[eco/](eco) outside `make signoff` and CI; [runs/releases.rst](runs/releases.rst) names the commits
at which they run, and [runs/release_1_4.rst](runs/release_1_4.rst) has 1.4's runs.

## Targets of release 1.4

The 1.3 figures are those of its development run signoff-20. The 1.4 figures are those of the
amended patch, from the runs named, on commit dcefbcb, whose RTL, testbench code and layout are unchanged
at this README's commit.

| item | 1.3 (signoff-20) | 1.4 target | 1.4 measured | run |
|---|---|---|---|---|
| the mends | | each test fails before its mend and passes after | pass: each of the nine faults' tests fails its bench run before the mend and passes after; 13 of 13 planted faults (the ten mends reverted and three mutants) fail their checks | signoff-24 |
| every request completes, no WRITE without a credit | | the new steps pass at 33 and 48 entries | pass in sign-off at 33, and at 48 outside it; each fails on the first 1.4 RTL at both sizes | signoff-24, pf-bench-sizes |
| first sector snoop after the SNOOP leaves the FIFOs, at every frame phase | 7 at one phase (8 at 4 of 46 phases, found later) | at most 7 | 7 at 4 of the snoop run's 46 frame phases, 6 at the rest; limit met | signoff-24 |
| `[frozen]` against 1.1's final DEF | | ports, pins, pin order and outline unchanged | pass (4 of 4) | signoff-24 |
| sign-off setup, func SS | +61.5 ps | at or above +51.5 ps | +56.85 ps | signoff-24 |
| sign-off setup, worst of every mode and corner | +52.37 ps (shift SS) | at or above +29.45 ps | +47.35 ps (shift SS, after the shift pass) | signoff-24 |
| sign-off hold, every mode and corner | +3.08 ps | at or above 0 | +1.33 ps (shift FF) | signoff-24 |
| workload power, TT; static drop VDD / VSS | 101.31 mW; 2.872% / 2.542% | at or below 102.0 mW; at or below 3% | 101.34 mW; 2.871% / 2.541% | signoff-24 |
| equiv and rtl | pass | pass | pass | signoff-24 |
| per-lane and clock report | pass | every row | capture insertion 86.5 to 91.2 ps at SS, spread at most 2.8 ps, transmit skew -22.2 to +22.0 ps, core_clk mean arrival 283.2 ps at SS (269.4 to 289.4) and 180.9 ps at FF (165.6 to 185.6): pass | reports-pf-3 |
| scan, pins, reset, hand-off, lane testbench, lane reset model | pass | pass | pass: 40 chains with 24,047 scan flops, one clock domain each | reports-pf-3 |
| the target report's bad-input cases | pass | each fails as expected | pass: all four fail as expected | reports-pf-3 |
| mutants; coverage | 27 of 30 and 19 of 20 | 85% and 70%; 90% | 28 of 30 (survivors 1 and 11) and 20 of 20; lines 99.6%, branches 98.7% | signoff-24 |
| bench time, the twelve runs | 46 s | within 40 s | 19.7 s | signoff-24 |

## Estimates and what is not signed off

Release 1.4 is not signed off until a release run gives SIGNOFF PASS with every target met, and until
then 1.2 is the signed-off release. Of the figures above:

- The SRAMs (`fakeram_256x128`, `fakeregfile_64x64`) have typical-corner timing views only, derated
  by 10%, and their power is the specification's estimate (2.6 and 1.4 mW). Every path, power and
  IR figure that touches them is an estimate.
- DRC ran on the windows that sign-off's deck samples, and the markers in rules that stock ASAP7
  blocks break too are not judged. ASAP7 has no LVS deck, so sign-off traced the GDS's metal and
  vias to the cells' pins and extracted no device.
- The block has 82,991 synthesized and 94,413 placed cells against the first plan's 52,000 (the
  specification's section Size gives them by unit for release 1.1).
- The GDS holds the SRAMs as the kit's empty abstract cells, and the chip's merge supplies their layout.

Open weaknesses:

- The mends' open weaknesses are the design review's rows W2 and W4 to W7: a WriteNoSnpFull keeps its
  directory set closed to victims until its WRITE leaves, which delays allocations into that set under
  credit pressure by an amount not measured (W2); the fault tests were written on seed 1, and sign-off
  runs them at 33 entries only (W4); and the Murphi pipeline model has not been run on 1.4's victim
  rule (W7).
- Mutants 1 and 11 of 1.4's draw survive its bench: the lane testbench and a planted fault catch 1,
  and 11 is argued equivalent, as 1.1's mutants 5 and 10 are (run record Release 1.4).
- Design review row V5 (High, open): with other lane phases the link can stay in LINK_ALIGN after a
  lane clock restart, because LINK_ALIGN has no time-out; software recovers with `link_rst_n`.
- On the first 1.4 layout, 1.3's acknowledge flops read 121.4 to 139.7 ps of `rx_fclk` insertion at SS
  on the lane's tree, like the other write-side flops; the specification's 120 ps is for the capture
  flops. They were not read on the amended layout.
- From 1.1 to 1.3 (runs/releases.rst and the run records): hold buffers at SRAM inputs rest on
  typical-only views, reg_clk's hand-off reference register is 67 ps later than 1.0's, the transmit
  delay was not swept, the stale READ of F9 is reached only from seed 2, the lane offset that the
  aligner takes is derived and not simulated beyond 0.66 ns, review rows Q4 and Q5 stay open, and
  the two sign-off runs fit the machine only at four threads each.

## Building and signing off

- `make` builds release 1.1 through the clock tree, and `make final gds` continues to the routed
  database and GDS. `make port-fixes-gds` builds release 1.4: the patched copy under
  `build/port_fixes/src`, its synthesis and the whole flow, then the shift pass. Results go to `build/`.
- `make ci` is the test command that CI runs, and `.ci/run` runs it in a fresh clone after checking
  that the tools are installed. It runs sign-off's lock, design, bench, coverage and mutants checks,
  release 1.4's copy through its lock, design and bench checks, the simulation checks and the
  overflow assertions on their bad inputs, synthesis through global and detailed placement with the
  flow's gate, the floorplan and scan check with its bad-input cases, the equivalence proof of the
  placed netlist, and sign-off's early check of the placed DEF (13 min 5 s on 8 threads in run ci-37).
- `make signoff` builds releases 1.1 and 1.4 to GDS, runs the sign-off command on both
  configurations side by side at four threads each, and then the project's own checks of both (for
  1.4 `make port-fixes-reports`, `-check-cases-targets`, `-cell-kinds`, `-scan-sim`, `-reset-check`,
  `-handoff`, `-check-pins`, `-check-assertions` and `make lane-restart-model`). Run nothing beside
  it, since the two runs need most of the machine's 47 GB. On a clean clone of 9dfffdf, on a machine
  without Rumur, it installed Rumur, passed both runs and every own step, and exited 0 in 2 h 14 min
  40 s (run so-37).
- `make model` runs the protocol models and the lane reset model (Debian package `rumur`), outside CI.
- `make prerequisites` checks that every command and Python module that `make signoff` uses is
  installed, and installs the missing Debian packages among them (at present only `rumur`) with `apt-get`, as
  root or through `sudo` without a password (`PREREQUISITES_INSTALL=0` turns installing off). `make
  signoff` runs it before it builds anything, and the model targets check theirs, so a missing
  tool stops the run at once with its name and package. Where nothing may be installed, install
  `rumur` by hand first.
- The project's own checks are `make reports` (clock and lane targets), `make scan-sim`, `make
  reset-check`, `make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and the constraints of
  both modes) and `make check-pins`, and each has bad inputs in [tests/](tests/README.rst). `make
  tracker-sizes`, `make unit-size`, `make cell-kinds` and `make picture` elaborate the other tracker
  sizes, count cells by unit and by kind, and draw the layout.

The tools that the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the OpenROAD flow scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator, Rumur (installed by `make prerequisites`), Python 3 with NumPy, a C compiler, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Documents

- [Specification](doc/specification.rst), with the floorplan and clocking
- [Interface specification](doc/interface.rst): ports, formats, registers and ordering
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Protocol models](model/README.rst), [testbench](tb/README.rst), [bad inputs](tests/README.rst)
- [Releases](runs/releases.rst) and [runs](runs/README.rst)
