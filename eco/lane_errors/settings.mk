# Release 1.2, ECO lane_errors: the LANE_ERRORS register, on release 1.1's routed database

LANE_ERRORS_START_DIR := $(RESULTS)
LANE_ERRORS_START_DEF := $(FINAL_DEF)
LANE_ERRORS_START_NETLIST := $(FINAL_NETLIST)
LANE_ERRORS_START_GOAL := $(FINAL_DEF)

LANE_ERRORS_RTL_PATCH ?= eco/lane_errors/rtl.patch
LANE_ERRORS_TB_PATCH ?= eco/lane_errors/tb.patch
LANE_ERRORS_PATCHES ?= $(LANE_ERRORS_RTL_PATCH) $(LANE_ERRORS_TB_PATCH)

# Release 1.2 goal: func SS setup within 10 ps of 1.1's sign-off figure
LANE_ERRORS_SETUP_DROP := 10
LANE_ERRORS_SETUP_GUARD := 0

LANE_ERRORS_LOG_STEM := 5_5_lane_errors
LANE_ERRORS_SLACK_BASE_NAME := 1.1

$(eval $(call eco_stage,LANE_ERRORS,lane-errors,lane_errors))
