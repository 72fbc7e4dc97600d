# Release 1.3, ECO lane_restart: the receive lane's reset handshake, on release 1.2's routed database

LANE_RESTART_START_DIR := $(PROJECT)/build/lane_errors/flow/results/asap7/rushlight_ctb/base
LANE_RESTART_START_DEF := $(PROJECT)/build/lane_errors/flow/rushlight_ctb_final.def
LANE_RESTART_START_NETLIST := $(LANE_RESTART_START_DIR)/6_final.v
LANE_RESTART_START_GOAL := lane-errors-final

LANE_RESTART_RTL_PATCH ?= eco/lane_restart/rtl.patch
LANE_RESTART_TB_PATCH ?= eco/lane_restart/tb.patch
LANE_RESTART_PATCHES ?= $(LANE_ERRORS_RTL_PATCH) $(LANE_ERRORS_TB_PATCH) $(LANE_RESTART_RTL_PATCH) $(LANE_RESTART_TB_PATCH)

# Release 1.3 goals: func SS setup and the worst setup of every mode within 10 ps of 1.2's sign-off
# figures. The stage's own extraction read func SS setup 12.7 ps (start) and 12.4 ps (result) below
# sign-off in release 1.2, so 2 ps of guard covers that drift with room to spare.
LANE_RESTART_SETUP_DROP := 10
LANE_RESTART_SETUP_GUARD := 2

# The cone's loads on start nets go behind buffers of their own, since the write half's reset net is
# on the worst shift path
LANE_RESTART_ISOLATE_LOADS := 1

# The new and replaced flops of each receive lane take the clock leaf, place and fence of the nearest
# capture flop, whose short tree the specification's rx_fclk insertion limit is written for, and the new
# ones follow it on the lane's chain
LANE_RESTART_CLOCK_SIBLING := capture_word*

# New flops of each receive lane, whose insertion the target report reads against the lane's limit
LANE_RESTART_NEW_FLOPS := u_reset_ack_sync.sync_* u_write_reset_sync.sync_second*
LANE_RESTART_TARGET_CASES := tests/cases/lane_restart_targets_new_flop_late.tcl

LANE_RESTART_LOG_STEM := 5_5_lane_restart
LANE_RESTART_SLACK_BASE_NAME := 1.2

$(eval $(call eco_stage,LANE_RESTART,lane-restart,lane_restart))
