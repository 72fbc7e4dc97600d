# Sign-off configuration of release 1.4: the RTL with the patches of releases 1.2, 1.3 and 1.4, laid out
# afresh by release 1.1's flow
include = ["signoff/rushlight_ctb.limits.toml", "signoff/rushlight_ctb.common.toml"]

# The copy of the RTL and testbench with the three releases' patches, with its own design description
design = "build/port_fixes/src/design.json"

# As in release 1.1's configuration: four times every time-out for the single-threaded timing audits
patience = 4

[files]
synth = "build/port_fixes/synth/rushlight_ctb.v"
def = "build/port_fixes/flow/rushlight_ctb_final.def"
gds = "build/port_fixes/flow/rushlight_ctb_final.gds"

# The layout keeps the ports, pins, pin order and outline of every release since 1.0, which chip
# integration has placed; 1.1's final DEF stands for them
[frozen]
start = "build/flow/rushlight_ctb_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the same block, whose pins chip integration has placed"

# Register port read data, qualified by the core's done level
[[crossing]]
scheme = "qualified"
from = ["u_regs.done_rdata"]
reason = "loaded only at the edge that raises done and never reset, so it holds while the done level crosses and through a core reset; reg_rdata takes it only as reg_ack rises"

# The receive lane's acknowledge of the write half's reset, from release 1.3
[[crossing]]
scheme = "synchroniser"
from = ["g_rx_lane*.u_rx_lane.reset_seen"]
reason = "a level held until the next lane reset, through ctb_sync on the lane's rx_fclk"

# Release 1.4 goals, those of release 1.3: func SS setup within 10 ps of 1.2's +61.5 ps (signoff-18),
# the worst setup of every mode and corner within 10 ps of 1.2's +39.45 ps (shift SS), hold at or above
# zero, workload power at or below 1.0's 102.0 mW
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

# Each of release 1.4's mends reverted in the patched copy, which the run that tests it catches
[[fault]]
patch = "tests/faults/port_fixes_stale_credits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_read_over_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_live_victim.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_victim_write_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_snoop_latency.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_merge_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_write_id.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_retry_priority.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_last_line.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_zero_credit_write.patch"
fails = "bench"

# Mutants 107 and 109 of this configuration's draw, which survived the bench until the evict run's
# write-back in the victim cycle: a victim granted the match stage beside an arriving SNOOP, and
# entry 0's eviction hold dropped early
[[fault]]
patch = "tests/faults/port_fixes_victim_beside_snoop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_fixes_entry0_victim_hold.patch"
fails = "bench"

# Mutant 1 of the draw, as in release 1.3's: the acknowledge synchronizer reset to 1. At the design's
# clock ratio the read half still sees the done flag low, so only the lane testbench's handshake check
# sees it.
[[fault]]
patch = "tests/faults/port_fixes_ack_reset_high.patch"
command = "make port-fixes-check-assertions"
says = "done flag rose on an acknowledge from an earlier reset"
