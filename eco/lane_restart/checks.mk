# Release 1.3 ECO lane_restart: the lane reset handshake's simulation checks on the patched copy of
# the RTL. Included from the top Makefile; every name here starts with LANE_RESTART or lane-restart.

LANE_RESTART_CASE_SRC ?= $(PROJECT)/build/lane_restart/src
LANE_RESTART_CHECKS := $(PROJECT)/build/lane_restart/assertions
LANE_RESTART_TB := tests/cases/lane_reset_assertions_tb.sv
LANE_RESTART_LANE_RTL := ctb_clock_gate.sv ctb_sync.sv ctb_reset_sync.sv ctb_lane_reset_sync.sv ctb_rx_lane.sv
LANE_RESTART_FAULT ?=
LANE_RESTART_STALE_ACK := tests/faults/lane_restart_stale_ack.patch
LANE_RESTART_STALE_ACK_MESSAGE := done flag rose on an acknowledge from an earlier reset

.PHONY: lane-restart-check-assertions lane-restart-check-assertions-fault lane-restart-check-merged-resets \
  lane-restart-model

# $(1): case, $(2): folder, $(3): fault patch or nothing. The lane's files are copied, so that a fault
# patch (written against the patched copy, hence -p4) changes only the copy. Passes on exit 0 with the
# bench's PASS line and no message from the lane's handshake checks.
define lane_restart_case
test -f $(LANE_RESTART_CASE_SRC)/rtl/ctb_rx_lane.sv || { echo "no patched copy in $(LANE_RESTART_CASE_SRC)"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2)/rtl && \
cp $(addprefix $(LANE_RESTART_CASE_SRC)/rtl/,$(LANE_RESTART_LANE_RTL)) $(2)/rtl/ && \
$(if $(3),patch -s -d $(2) -p4 -F 0 --no-backup-if-mismatch < $(3) &&) \
printf '%s\n' $(wildcard $(LANE_RESTART_CASE_SRC)/rtl/cells/*.sv) $(addprefix $(2)/rtl/,$(LANE_RESTART_LANE_RTL)) $(abspath $(LANE_RESTART_TB)) \
  > $(2)/files.f || exit 1; \
{ $(call sim_run,$(2)/files.f,lane_reset_assertions_tb) +case=$(1) > $(2)/$(1).log 2>&1; status=$$?; } ; \
if [ $$status -eq 0 ] && grep -q '^LANE RESET CASE PASS' $(2)/$(1).log && ! grep -q 'lane reset:' $(2)/$(1).log; then \
  echo "$(1): passed"; \
else \
  echo "$(1): failed (exit $$status), see $(2)/$(1).log"; grep -m3 -E 'lane reset:|^FAIL' $(2)/$(1).log; exit 1; \
fi
endef

# Lane resets with rx_fclk running, stopped through the reset and restarted at 16 delays, a second
# reset during the handshake, and a clock stop during it; then the order of beats through a full
# holding queue. LANE_RESTART_FAULT=PATCH runs a fault. Both cases run, and either failing fails.
lane-restart-check-assertions:
	@status=0; \
	( $(call lane_restart_case,handshakes,$(LANE_RESTART_CHECKS)/handshakes,$(LANE_RESTART_FAULT)) ) || status=1; \
	( $(call lane_restart_case,hold_order,$(LANE_RESTART_CHECKS)/hold_order,$(LANE_RESTART_FAULT)) ) || status=1; \
	exit $$status

# The same bench on the planted stale acknowledge must fail with the handshake check's message
lane-restart-check-assertions-fault:
	@log=$(LANE_RESTART_CHECKS)/stale_ack/handshakes.log; \
	if ( $(call lane_restart_case,handshakes,$(LANE_RESTART_CHECKS)/stale_ack,$(LANE_RESTART_STALE_ACK)) ) \
	  > /dev/null; then \
	  echo "stale acknowledge: passed, expected to fail"; exit 1; \
	elif grep -qF "$(LANE_RESTART_STALE_ACK_MESSAGE)" $$log; then \
	  echo "stale acknowledge: failed as expected ($(LANE_RESTART_STALE_ACK_MESSAGE))"; \
	else \
	  echo "stale acknowledge: failed without the expected message, see $$log"; exit 1; \
	fi

# A long lane reset released for one core cycle, so that the read half sees the two as one. The
# handshake completes, but the check reports the first reset's acknowledge, so this fails for now.
lane-restart-check-merged-resets:
	@$(call lane_restart_case,merged_resets,$(LANE_RESTART_CHECKS)/merged_resets,)

# The lane reset model on the fix, at every clock ratio and at the design's, and each of its variants,
# which must fail
lane-restart-model:
	@scripts/prerequisites.sh $(MODEL_PREREQUISITES)
	model/run.sh $(LANE_RESET_MODEL) 0 pass $(MODEL_BUILD)
	model/run.sh $(LANE_RESET_MODEL) 6 pass $(MODEL_BUILD)
	$(MAKE) --no-print-directory -f model/model.mk model-lane-reset MODEL_BUILD=$(MODEL_BUILD)
