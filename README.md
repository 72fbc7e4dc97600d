# Rushlight-CTB

Rushlight-CTB is the coherence-domain translation bridge between the SoC's CHI fabric, which keeps coherence
on 64-byte sectors, and an accelerator cluster that works on 128-byte lines. Toward the fabric it is the home
node of the accelerator's address range, with a sector directory of what the CPU cluster holds. Toward the
accelerator it is one caching agent on a four-lane source-synchronous link. It is built in ASAP7 at a
937.5 MHz core clock as one flat level, `rushlight_ctb`, with 4 directory SRAMs and 8 line-buffer SRAMs,
and `TRACKER_ENTRIES` = 33.

![Routed layout: directory SRAMs on the north edge, line-buffer SRAMs on the south edge](doc/layout.png)

The picture is the routed layout of run eco-1 (`make picture`).

## Status

The block is not signed off. The RTL, the testbench, the protocol models and the flow to GDS exist and run,
but no whole `signoff run` has been made yet, so drc, lvs, extracted sign-off timing in both modes, power,
IR drop, coverage, mutants and gate-level simulation are unjudged. What is closed and open:

| item | state |
|---|---|
| protocol models (message, pipeline) | pass; each plan rule that the review changed fails when put back (`make model`) |
| testbench, 10 runs | 7 pass; reset_link, lane_errors and link_error fail and are listed in `tb/pending` |
| flow through placement, floorplan and scan check, equivalence, early sign-off | pass in CI (`make ci`) |
| routing | no overflow, no router violations, hold repaired by the routed ECO (run eco-1) |
| core_clk skew at SS | open: 84.2 ps against 80 ps |
| static IR drop | open: the flow's own analysis reads 4.7% (VDD) and 4.5% (VSS) against 3%; sign-off's check not run |
| size | open: 99,555 routed cells against the estimate of 52,000 (ceiling 104,000) |
| whole sign-off, coverage, mutants, scan shift simulation, four-state reset check | not run |

## Targets against measured results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| read throughput | 4.0 cycles per line | 4.121 (miss) | bench workload, CI trial on commit fd0d705 |
| write throughput | 4.0 cycles per line | 4.000 | same |
| upstream round trip | 128 cycles | 128 | same |
| first sector snoop after the FIFO | 7 cycles | 7 | bench snoop, same |
| setup slack at SS, func, routed and extracted | 0 ps | +29.7 ps | eco-1 |
| hold slack at FF, func, routed and extracted | 0 ps | +5.5 ps | eco-1 |
| core_clk insertion at SS | 350 ps | 330.6 ps | eco-1, `make reports` |
| core_clk skew at SS | 80 ps | 84.2 ps (miss) | eco-1, `make reports` |
| receive forwarded-clock insertion, worst lane, SS | 120 ps | 62.8 ps | eco-1, `make reports` |
| receive capture-flop spread, worst lane, SS | 20 ps | 3.1 ps | eco-1, `make reports` |
| transmit data-to-clock skew at the pins, SS / FF | ±130 ps | +59.7 to +98.0 / +27.3 to +43.3 ps | eco-1, `make reports` |
| tx_fclk pin spread, SS | 100 ps | 4.3 ps | eco-1, `make reports` |
| Gray pointer bit-to-bit skew, SS | 500 ps | 94.7 ps | eco-1, `make reports` |
| SLVT share of cells | 32% | 3.7% | eco-1 |
| aspect ratio, starting utilization | 1.6:1, 52% | 1.603:1, 52.1% (core 250.18 x 156.06 um) | place-5 |
| routing layers | signals M2 to M7, power M8/M9 | as set, checked by `make check-floorplan` | CI |
| static IR drop | 3% per rail | 4.7% / 4.5% (miss, flow's own analysis) | eco-1 |
| cells | about 52,000 placed | 87,499 placed, 99,555 routed | place-6, eco-1 |

The routed figures come from runs made during development on the flow of commit d49cc23 and the RTL as it
stood at synthesis run synth-8; they have not been rebuilt from one clean checkout. The timing figures are
the flow's own, with openroad's extraction, not sign-off's. Shift mode was not timed. SRAM timing rests on
typical-only views derated by 10%, so those paths are estimates. runs/ has a record of each run.

## Building and testing

The test command, which CI runs, is `make ci`: sign-off's lock, design and bench checks, synthesis through
global and detailed placement with the flow's gate, the floorplan and scan check, the equivalence proof of
the placed netlist, and sign-off's early check of the placed DEF (about 15 minutes on 8 threads). `make`
builds through the clock tree; `make final` continues to the routed database and GDS, `make reports` and
`make picture` measure and draw it, and `make model` runs the protocol models (Debian package `rumur`,
outside CI). Results go to `build/`.

The tools that the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the OpenROAD flow scripts with the ASAP7 platform, Verilator, Rumur, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst), with the floorplan and clocking
- [Interface specification](doc/interface.rst): ports, formats, registers and ordering
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Protocol models](model/README.rst), [testbench](tb/README.rst), [runs](runs/README.rst)
