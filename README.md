# Rushlight-CTB

Rushlight-CTB is the coherence-domain translation bridge between the SoC's CHI fabric, which keeps coherence
on 64-byte sectors, and an accelerator cluster that works on 128-byte lines. Toward the fabric it is the home
node of the accelerator's address range, with a sector directory of what the CPU cluster holds. Toward the
accelerator it is one caching agent on a four-lane source-synchronous link. It is built in ASAP7 at a
937.5 MHz core clock as one flat level, `rushlight_ctb`, with 4 directory SRAMs and 8 line-buffer SRAMs,
and `TRACKER_ENTRIES` = 33.

![Routed layout with the cells coloured by unit: directory SRAMs D0 to D3 on the north edge, line-buffer SRAMs L0 to L7 on the south edge](doc/layout.png)

The picture is the routed layout of run route-6 (commit ad0d982, the same layout as route-5), with each cell coloured by the unit whose registers it feeds (`make picture`).

## Status

The block is not signed off yet: no single whole `signoff run` has given SIGNOFF PASS. The whole run
signoff-3 (`make signoff` from a clean checkout of commit 915d542, 70 minutes) passed 27 checks and failed
only mutants (25 of 30 and 13 of 20 against bars of 26 and 14). The bench of commit 6b8ffa1 raised that to
27 of 30 and 15 of 20, and run signoff-4 (the same layout, 14 minutes) repeated every check that reads the bench on that
commit's bench with the same layout. That layout is unchanged from 915d542, so a whole run on 6b8ffa1
is expected to pass, but it has not been made. There is no pending list, since nothing is failing.

The RTL is ready to freeze at commit 6b8ffa1; it has not changed since 5aac471. The outline that 52%
starting utilization gave is a core of 250.72 x 156.33 um (39,195 um2) in a die of 254.80 x 160.75 um
(40,959 um2).
The figures below come from signoff-3 unless a row says otherwise.

| item | state |
|---|---|
| sign-off checks, signoff-3 (whole run, 915d542) | 27 pass (lock, design, bench, coverage, rtl, equiv, gatesim, size, structure, crossings, placement, macros, grid, routing, drc, lvs, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir, goals); mutants failed; record written |
| mutants, coverage, bench, gatesim, power, ir, goals on 6b8ffa1 (signoff-4) | all pass: mutants 27 of 30 (90%) and 15 of 20 (75%), coverage 99.61% of lines and 98.83% of branches, gatesim 24 of 24, IR 2.88% / 2.54%, goals met; record renewed |
| own checks, signoff-3 | target reports at SS and FF, scan shift simulation (40 chains, 23,796 flops), four-state reset check of the RTL and the final netlist, hand-off views: all pass |
| CI (`make ci`, clean clone of 6b8ffa1, empty HOME) | 5 passed, 0 failed, 14.3 minutes |
| protocol models (`make model`) | pass: message model 3.2 M states, pipeline model 148 k states |
| tracker sizes 24 and 48 (`make tracker-sizes`) | elaborate and pass the reset check |
| design review rows R1 to R11, P1 to P6, M1, M2 | all closed (see the review table) |
| DRC | 0 violations on the 89 of 442 windows that sign-off's deck samples; 67,052 markers in 15 rules that stock blocks break too, not judged |
| LVS | ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins (0 opens, 0 shorts), and extracted no device |
| SRAM timing | rests on typical-only views with a 10% derate, so those paths are estimates |
| size | 81,448 synthesized and 99,186 placed cells against the first plan's 52,000 (ceiling 104,000); 33 tracker entries. The specification's section Size gives them by unit, and the run record Cell growth from synthesis to routing gives layout's additions by kind |

## Targets against measured results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| read throughput | 4.0 cycles per line | 4.000 | signoff-3 bench, workload |
| write throughput | 4.0 cycles per line | 4.000 | same |
| upstream round trip | 128 cycles | 128 | same |
| first sector snoop after the FIFO | 7 cycles | 7 | same, snoop |
| setup slack, func, SS / TT / FF | 0 ps | +38.4 / +74.4 / +94.8 ps | signoff-3, extracted |
| setup slack, shift, SS / TT / FF | 0 ps | +93.6 / +214.8 / +280.7 ps | signoff-3 |
| hold slack, func and shift, SS / TT / FF | 0 ps | +19.4 / +14.2 / +6.8 ps | signoff-3 |
| core_clk insertion from the corner pin, SS / FF | 350 ps | 307.4 / 199.2 ps | route-5, `make reports` |
| core_clk skew, SS / FF | 80 ps | 45.4 / 29.9 ps | route-5, `make reports` |
| receive forwarded-clock insertion, worst lane, SS / FF | 120 ps | 67.4 / 39.7 ps | route-5, `make reports` |
| receive capture-flop spread, worst lane, SS / FF | 20 ps | 4.9 / 5.1 ps | route-5, `make reports` |
| transmit data-to-clock skew at the pins, SS / FF | within ±130 ps | +74.1 to +112.4 / +36.2 to +57.0 ps | report-1 on route-6, `make reports` |
| tx_fclk pin spread, SS / FF | 100 ps | 4.3 / 3.9 ps | route-5, `make reports` |
| Gray pointer bit-to-bit skew, worst, SS | 500 ps | 59.6 ps | route-5, `make reports` |
| SLVT share of cells | 32% | 5.0% | route-5, `make reports` |
| aspect ratio, starting utilization | 1.6:1, 52% | 1.604:1 (core 250.72 x 156.33 um, 39,195 um2; die 254.80 x 160.75 um, 40,959 um2), 52.2% at the floorplan | route-5, signoff-3 |
| routing layers | signals M2 to M7, power M8 and M9 | as set; sign-off's routing check passes | signoff-3 |
| static IR drop, VDD / VSS | 3% | 2.88% / 2.54% | signoff-3 |
| power on the workload, TT | none | 101.7 mW (SRAMs 74.0 mW as the specification estimates them) | signoff-3 |

The clock and lane targets are measured by `scripts/target_report.tcl` on the final DEF with openroad's
extraction; sign-off does not measure them. The report gives one table a corner, with a row for every
lane. Each transmit pin's skew is read from the timer's setup and hold checks of its pin window, so the
5% derates apply and the clock path that data and forwarded clock share counts once. There is one level, so there is no flat timing across a
hierarchy. The receive capture flops are clocked apart from their lane's other registers on purpose and
are listed under `[[timing.offset]]` in the sign-off configuration. Runs, commits and records are in
[runs/](runs/README.rst).

## Building and testing

The test command, which CI runs, is `make ci`: sign-off's lock, design, bench, coverage and mutants checks,
the simulation checks and the overflow assertions on their bad inputs,
synthesis through global and detailed placement with the flow's gate, the floorplan and scan check with
its bad-input cases, the equivalence proof of the placed netlist, and sign-off's early check of the placed
DEF (about 15 minutes on 8 threads). `make` builds through the clock tree; `make final gds` continues to
the routed database and GDS. `make signoff` rebuilds the level to GDS and runs the sign-off command and
the project's own checks (`make reports` for the clock and lane targets, `make scan-sim`, `make
reset-check`) and the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, and
constraints of both modes at SS and FF that stand alone, with the port budgets resolved to delays on this
layout). `make tracker-sizes` elaborates and runs the RTL at 24 and 48 tracker entries. `make unit-size`
counts the synthesized cells by unit, `make cell-kinds` sorts the cells that layout added by kind, `make
picture` draws the layout and `make model` runs the protocol models (Debian package `rumur`, outside CI).
Results go to `build/`.

The project's own checks are also run on deliberate bad inputs in `tests/cases`. Each bad input must make
its check fail with the message on its `Expect` line, or with every one where it has several. The
floorplan cases take seconds on the placed DEF and run in CI. The target report cases need the routed
DEF and take about two minutes each, so they run outside CI like the other cases, and `make
check-cases-layout` runs both kinds of layout case. `make signoff` runs every case after its check.

| check | target | bad inputs in `tests/cases` | cases run by |
|---|---|---|---|
| clock and lane targets at SS and FF (`scripts/target_report.tcl`) | `make reports` | `targets_tx_data_late` (one transmit pin 200 ps late), `targets_tx_fclk_late` (one forwarded clock 150 ps late), `targets_rx_capture_spread` (one capture flop clocked 40 ps late), `targets_gray_pointer_skew` (one pointer bit 600 ps late) | `make check-cases-targets` |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | `make check-floorplan` | `floorplan_chi_pin_east` (a CHI pin on the east edge), `floorplan_scan_chain_broken` (a scan input left open) | `make check-cases-floorplan` |
| pin tables of the integration notes against the final DEF | `make check-pins` | `pins_core_clk_moved.sed` | `make check-pins-cases` |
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
