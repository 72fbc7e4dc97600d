# Sign-off configuration of release 1.2: the ECO lane_errors on release 1.1's routed database
include = ["signoff/rushlight_ctb.limits.toml", "signoff/rushlight_ctb.common.toml"]

# The patched copy of the RTL and testbench that make writes, with its own design description
design = "build/lane_errors/src/design.json"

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
synth = "build/lane_errors/synth/rushlight_ctb.v"
def = "build/lane_errors/flow/rushlight_ctb_final.def"
gds = "build/lane_errors/flow/rushlight_ctb_final.gds"

# The ECO keeps 1.1's ports, pins, outline and the place of every cell it does not remove
[frozen]
start = "build/flow/rushlight_ctb_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The 44 start cells that the patch leaves driving nothing, swept by the ECO: the gates of the old read
# mux of done_rdata[7:0] and one repair inverter that fed only them, as the ECO's report lists them
except = [
  "_087740_", "_087741_", "_087800_", "_087801_", "_087802_", "_087803_", "_100242_", "_100446_",
  "_100447_", "_100448_", "_100449_", "_100450_", "_100451_", "_100452_", "_100453_", "_100454_",
  "_100455_", "_100456_", "_100457_", "_100458_", "_100459_", "_100460_", "_100461_", "_100462_",
  "_100463_", "_100464_", "_100465_", "_100466_", "_100467_", "_100675_", "_100676_", "_107823_",
  "_112472_", "_116506_", "_118482_", "_118640_", "_118641_", "_118642_", "_118643_", "_118644_",
  "_118645_", "_118960_", "_120839_", "rebuffer36162"
]
reason = "a functional ECO on the routed database of release 1.1, whose pins chip integration has placed; the cells under except are the start cells that the patch makes dead, removed by the ECO"

# A set in the clearing cycle of LANE_ERRORS must win; with the clear given priority the bench's
# clear under traffic must fail
[[fault]]
patch = "tests/faults/lane_errors_clear_priority.patch"
fails = "bench"

# Corrected bits in reverse lane order
[[fault]]
patch = "tests/faults/lane_errors_lane_order.patch"
fails = "bench"

# Corrected and uncorrectable bits swapped
[[fault]]
patch = "tests/faults/lane_errors_swapped.patch"
fails = "bench"

# A write clears every bit, whatever its data
[[fault]]
patch = "tests/faults/lane_errors_clear_all.patch"
fails = "bench"

# LANE_ERRORS without its reset
[[fault]]
patch = "tests/faults/lane_errors_no_reset.patch"
fails = "bench"

# Bit 5 left out of the read path
[[fault]]
patch = "tests/faults/lane_errors_read_bit.patch"
fails = "bench"

# 0x002C decoded from the low address byte alone
[[fault]]
patch = "tests/faults/lane_errors_decode.patch"
fails = "bench"

# Per-lane corrected events without live
[[fault]]
patch = "tests/faults/lane_errors_live.patch"
fails = "bench"

# ID left at 0x4354_4201
[[fault]]
patch = "tests/faults/lane_errors_id.patch"
fails = "bench"

# Release 1.2 goals: func SS setup within 10 ps of 1.1's +61.4 ps (signoff-13), hold at or above zero,
# workload power at or below 1.0's 102.0 mW
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0514

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 102.0
