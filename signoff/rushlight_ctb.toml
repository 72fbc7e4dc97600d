# Sign-off configuration of rushlight_ctb, one flat level
include = ["signoff/rushlight_ctb.limits.toml", "signoff/rushlight_ctb.common.toml"]
design = "design.json"

# The timing audit of each mode at SS runs on one thread and is the slowest tool: func took 45.7 and
# 46.1 minutes (signoff-9, signoff-10) and shift 39.7 and 43.5, against a time-out of 60. On another
# machine of the same kind func had not finished after 60 minutes, with a fifth of its second port
# census done, which points to about 100 minutes there. Four times every time-out keeps that within
# half of it.
patience = 4

# Register port read data, qualified by the core's done level. In this release's RTL a core reset
# clears it while the reg_clk side can still take it at the first reg_clk edge of the reset, which
# release 1.4 mends.
[[crossing]]
scheme = "qualified"
from = ["u_regs.done_rdata"]
reason = "held stable while the done level that qualifies it crosses, except in a core reset, which clears it"

[files]
synth = "build/flow/synth/rushlight_ctb.v"
def = "build/flow/rushlight_ctb_final.def"
gds = "build/flow/rushlight_ctb_final.gds"

# Release 1.1 keeps power and static drop at or below 1.0's (signoff-9) and hold at or above zero.
# Its setup goal is func SS at or above 1.0's +40.1 ps, which the setup/func/SS item of the slack
# check gives; setup_slack_ns is the worst over both modes, and shift SS holds a crossing path under
# its 500 ps bound that 1.0 did not come near, so it is not the goal's figure.
[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 101.989

[[goal]]
figure = "ir_drop_pct"
max = 2.874
