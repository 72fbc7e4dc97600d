# Sign-off configuration of release 1.3: the ECO lane_restart on release 1.2's routed database
include = ["signoff/rushlight_ctb.limits.toml", "signoff/rushlight_ctb.common.toml"]

# The copy of the RTL and testbench with both releases' patches, with its own design description
design = "build/lane_restart/src/design.json"

# As in release 1.1's configuration: four times every time-out for the single-threaded timing audits
patience = 4

# Register port read data, qualified by the core's done level. In this release's RTL a core reset
# clears it while the reg_clk side can still take it at the first reg_clk edge of the reset, which
# release 1.4 mends.
[[crossing]]
scheme = "qualified"
from = ["u_regs.done_rdata"]
reason = "held stable while the done level that qualifies it crosses, except in a core reset, which clears it"

[files]
synth = "build/lane_restart/synth/rushlight_ctb.v"
def = "build/lane_restart/flow/rushlight_ctb_final.def"
gds = "build/lane_restart/flow/rushlight_ctb_final.gds"

# The ECO keeps 1.2's ports, pins, outline and the place of every cell it does not remove
[frozen]
start = "build/lane_errors/flow/rushlight_ctb_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The start cells that the patch leaves driving nothing, swept by the ECO: each lane's second stage of
# the write half's reset synchronizer, replaced by a flop that is cleared asynchronously, and the four
# gates of the old next-state logic, as the ECO's report lists them
except = [
  "_098249_", "_108534_", "_111383_", "_111929_",
  "g_rx_lane[0].u_rx_lane.u_write_reset_sync.sync_second$_DFF_P_",
  "g_rx_lane[1].u_rx_lane.u_write_reset_sync.sync_second$_DFF_P_",
  "g_rx_lane[2].u_rx_lane.u_write_reset_sync.sync_second$_DFF_P_",
  "g_rx_lane[3].u_rx_lane.u_write_reset_sync.sync_second$_DFF_P_"
]
reason = "a functional ECO on the routed database of release 1.2, whose pins chip integration has placed; the cells under except are the start cells that the patch makes dead, removed by the ECO"

# The read half's acknowledge of the write half's reset, new in this release
[[crossing]]
scheme = "synchroniser"
from = ["g_rx_lane*.u_rx_lane.reset_seen"]
reason = "a level held until the next lane reset, through ctb_sync on the lane's rx_fclk"

# The fix reverted: release 1.2's lane reset logic, whose restart in one phase of the sweep leaves
# the link down
[[fault]]
patch = "tests/faults/lane_restart_revert.patch"
fails = "bench"

# Release 1.2's surviving variant: the per-lane uncorrectable event flops held through a core reset
[[fault]]
patch = "tests/faults/lane_restart_uncorrectable_hold.patch"
fails = "bench"

# The acknowledge taken without the first stage of its synchronizer, in the ECO's final DEF. The
# zero-delay bench cannot see it. A synthesis-only netlist cannot show it either, because without
# the scan muxes its lane synchronizers fail in shift mode with or without the fault.
[[fault]]
name = "lane_restart_ack_unsynchronized"
build = "openroad -exit -no_init -no_splash -threads 1 tests/faults/lane_restart_ack_unsynchronized.tcl"
fails = "crossings:synchroniser/g_rx_lane*.u_rx_lane.reset_seen"

# An acknowledge left high through the read half's reset, which the write half then takes as the
# answer to the next reset. At the ports it only shortens the done flag's low time, so the RTL's
# simulation-only assertion catches it in a testbench of the lane alone.
[[fault]]
patch = "tests/faults/lane_restart_stale_ack.patch"
command = "make lane-restart-check-assertions"
says = "done flag rose on an acknowledge from an earlier reset"

# Mutant 1 of this configuration's mutant draw, which survived the bench: the acknowledge
# synchronizer reset to 1, so that the done flag rises on the reset value. At the design's clock
# ratio the read half still sees the done flag low, so only the handshake check sees it.
[[fault]]
patch = "tests/faults/lane_restart_ack_reset_high.patch"
command = "make lane-restart-check-assertions"
says = "done flag rose on an acknowledge from an earlier reset"

# Mutant 104 of the draw, which survived the bench: the holding queue's condition for moving its
# second beat forward inverted, which repeats one beat and loses the next. The lane testbench's
# hold order case catches it.
[[fault]]
patch = "tests/faults/lane_restart_hold_shift.patch"
command = "make lane-restart-check-assertions"
says = "FAIL hold order"

# Release 1.3 goals: func SS setup within 10 ps of 1.2's +61.5 ps (signoff-18), the worst setup of every
# mode and corner within 10 ps of 1.2's +39.45 ps (shift SS), hold at or above zero, workload power at
# or below 1.0's 102.0 mW
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0515

[[goal]]
figure = "setup_slack_ns"
min = 0.02945

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 102.0
