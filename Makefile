# Rushlight-CTB build: RTL checks, synthesis, floorplan and placement, and their checks.
# A stage is redone when the contents of its inputs change, not their dates.

PROJECT := $(abspath .)
BUILD ?= $(PROJECT)/build/flow
RTL_FILES ?= rtl/ctb_pkg.sv $(filter-out rtl/ctb_pkg.sv rtl/rushlight_ctb.sv,$(sort $(wildcard rtl/*.sv))) rtl/rushlight_ctb.sv
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
CELL_MODELS := $(wildcard rtl/cells/*.sv)
FUNC_SDC := constraints/rushlight_ctb_func.sdc
SHIFT_SDC := constraints/rushlight_ctb_shift.sdc
FLOORPLAN_FILES := flow/config.mk $(addprefix flow/,pins.tcl macro_place.tcl regions.tcl tapcell.tcl pdn.tcl scan_swap.tcl scan_domains.tcl)
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/scan_domains.tcl
CTS_FILES := flow/config.mk tools/tools.mk $(addprefix flow/,cts_setup.tcl cts_repair.tcl lane_clocks.tcl scan_reorder.tcl scan_enable_tree.tcl scan_domains.tcl)

include tools/tools.mk
-include model/model.mk
.DEFAULT_GOAL := all

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/rushlight_ctb.v
RESULTS := $(BUILD)/results/asap7/rushlight_ctb/base
REPORTS := $(BUILD)/reports/asap7/rushlight_ctb/base
PLACED_DEF := $(BUILD)/rushlight_ctb_placed.def
STAMPS := $(BUILD)/stamps

# Platform cells kept out of layout: its own list, DFFHQx4 (no scan twin) and latches
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  WORK_HOME=$(BUILD) PROJECT_DIR=$(PROJECT) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

.PHONY: all lint synth floorplan place cts grt route eco final gds reports picture checks check-floorplan \
  early equivalence clean FORCE
all: place cts

# Content stamps: the stamp is rewritten only when the hashes of its inputs change
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOORPLAN_FILES) $(FUNC_SDC))

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULTS)/2_floorplan.odb $(PLACE_FILES) $(FUNC_SDC))

# RTL checks; the shared package defines codes that not every unit reads, so unused parameters pass
lint:
	$(LINT_RUN) $(addprefix --ours ,$(CELL_MODELS) $(MACRO_MODELS)) $(RTL_FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rushlight_ctb $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS)

# Synthesis
synth: $(NETLIST)
# Synthesis reads a copy of the RTL, which the equivalence reference reads too, so that both see the
# same text even while the sources change.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# Floorplan: macros, pins, fences, taps, grid and the scan flop swap
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

# Placement, with the chains stitched after global placement, then the flow's own gate on the result
place: $(PLACED_DEF)
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(FLOW_MAKE) do-place
$(PLACED_DEF): $(RESULTS)/3_place.odb flow/place_checks.tcl $(FUNC_SDC)
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/flow/place_checks.tcl PLACED_DEF=$(PLACED_DEF) \
	  PLACED_NETLIST=$(BUILD)/rushlight_ctb_placed.v RUN_LOG_NAME_STEM=3_checks

# Clock tree and timing repair
$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(RESULTS)/3_place.odb $(CTS_FILES) $(FUNC_SDC))

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(FLOW_MAKE) do-cts

# Global route with repair on its parasitics; judged before the detailed router starts
ROUTE_FILES := flow/config.mk tools/tools.mk flow/grt_setup.tcl
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(RESULTS)/4_cts.odb $(ROUTE_FILES) $(FUNC_SDC))

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(FLOW_MAKE) do-5_1_grt

# Detailed route, antenna repair and fill cells
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(RESULTS)/5_1_grt.odb $(ROUTE_FILES))

route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# ECO on the routed database: timing read from extracted wires at both corners, hold buffers that
# routing made needless taken out, the last misses repaired, and only the nets that changed routed again
$(STAMPS)/eco.sha: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call content_stamp,$(RESULTS)/5_3_fillcell.odb flow/config.mk tools/tools.mk flow/eco.tcl flow/hold_trim.tcl $(FUNC_SDC))

eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Final database, DEF, netlist and parasitics, and the DEF that sign-off reads
FINAL_DEF := $(BUILD)/rushlight_ctb_final.def
FINAL_GDS := $(BUILD)/rushlight_ctb_final.gds
$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(RESULTS)/5_route.odb flow/final_setup.tcl)

final: $(FINAL_DEF)
$(FINAL_DEF): $(STAMPS)/final.sha
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.def $@

# GDS merged by KLayout from the final DEF and the kit's cell layouts
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF)
	$(FLOW_MAKE) do-gds
	cp $(RESULTS)/6_final.gds $@

# Clock and lane targets on the final DEF with extracted parasitics, at both corners, one session a
# corner; the parasitics are extracted in the first and read by the second
REPORT_DIR := $(BUILD)/reports
REPORT_THREADS ?= 8

# $(1): corner, $(2): parasitics file, $(3): path of the table and log without their suffix, $(4): a
# bad-input case or nothing. An ECO's make sets TARGET_NEW_FLOPS to the patterns of its new receive lane
# flops, below each lane's instance, whose insertion is then read against the lane's limit too.
TARGET_NEW_FLOPS ?=
define target_report
DEF=$(FINAL_DEF) CORNER=$(1) PARASITICS=extract SPEF=$(2) REPORT=$(3).txt TARGET_CASE=$(4) PROJECT_DIR=$(PROJECT) \
  TARGET_NEW_FLOPS='$(TARGET_NEW_FLOPS)' \
  openroad -exit -no_init -no_splash -threads $(REPORT_THREADS) scripts/target_report.tcl > $(3).log 2>&1
endef

reports: $(FINAL_DEF)
	mkdir -p $(REPORT_DIR) && rm -f $(REPORT_DIR)/rushlight_ctb_final.spef $(REPORT_DIR)/targets_*.txt
	status=0; \
	for corner in SS FF; do \
	  $(call target_report,$$corner,$(REPORT_DIR)/rushlight_ctb_final.spef,$(REPORT_DIR)/targets_$$corner,) || \
	    { status=1; grep -E '^Error' $(REPORT_DIR)/targets_$$corner.log; }; \
	  cat $(REPORT_DIR)/targets_$$corner.txt || status=1; \
	done; \
	exit $$status

# Synthesized cells by top-level unit: the same synthesis with its cells grouped into their modules
# after the whole design is optimized, counted by unit (report committed as runs/unit_size.txt)
UNITS_DIR := $(BUILD)/synth_units
.PHONY: unit-size
unit-size:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)/rtl $(REPORT_DIR)
	cp $(RTL_FILES) $(UNITS_DIR)/rtl/
	$(SYNTH_UNITS_RUN) $(UNITS_DIR) $(FUNC_SDC) $(addprefix $(UNITS_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	  > $(UNITS_DIR)/synth.log 2>&1 || (tail -30 $(UNITS_DIR)/synth.log; exit 1)
	NETLIST=$(UNITS_DIR)/rushlight_ctb_units.v REPORT=$(REPORT_DIR)/unit_size.txt PROJECT_DIR=$(PROJECT) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/unit_size.tcl > $(REPORT_DIR)/unit_size.log 2>&1 || \
	  (tail -30 $(REPORT_DIR)/unit_size.log; exit 1)
	cat $(REPORT_DIR)/unit_size.txt

# Cells that layout added, removed and changed, by kind, from the routed database against the
# synthesized netlist (report committed as runs/cell_kinds.txt). An ECO's make sets CELL_KINDS_START to
# its start layout's DEF and CELL_KINDS_PREFIX to the prefix of its cell names, and its cells are then
# sorted against that layout, with its own netlist for the new flops (runs/cell_kinds_1_2.txt).
CELL_KINDS_DB ?= $(RESULTS)/6_final.odb
CELL_KINDS_START ?=
CELL_KINDS_RELEASE_GOALS ?= 1
CELL_KINDS_PREFIX ?=
.PHONY: cell-kinds
cell-kinds: $(FINAL_DEF)
	mkdir -p $(REPORT_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/scripts/cell_kinds.tcl CELL_KINDS_DB=$(CELL_KINDS_DB) \
	  CELL_KINDS_START=$(CELL_KINDS_START) CELL_KINDS_PREFIX=$(CELL_KINDS_PREFIX) \
	  CELL_KINDS_RELEASE_GOALS=$(CELL_KINDS_RELEASE_GOALS) \
	  SYNTH_NETLIST=$(NETLIST) CELL_KINDS_REPORT=$(REPORT_DIR)/cell_kinds.txt RUN_LOG_NAME_STEM=cell_kinds
	cat $(REPORT_DIR)/cell_kinds.txt

# Hold buffers by the hold slack that their paths would have without them, from the final database
# and its parasitics at both corners (report committed as runs/hold_reading.txt)
.PHONY: hold-reading
hold-reading: $(FINAL_DEF)
	mkdir -p $(REPORT_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/scripts/hold_reading.tcl \
	  HOLD_READING_REPORT=$(REPORT_DIR)/hold_reading.txt RUN_LOG_NAME_STEM=hold_reading
	cat $(REPORT_DIR)/hold_reading.txt

# A picture of the final layout for the README (generated by this target, committed). The viewer's
# image holds thousands of shades, and 32 colours bring it from about 500 kB to under 100 kB. For an
# ECO, PICTURE_DEF is its final DEF and PICTURE_START_DEF the DEF it started from, and the cells that
# the start lacks are marked.
PICTURE ?= doc/layout.png
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_START_DEF ?=
PICTURE_NAME := $(basename $(notdir $(PICTURE)))
picture: $(PICTURE)
$(PICTURE): $(PICTURE_DEF) $(PICTURE_START_DEF) scripts/layout_picture.tcl scripts/units.tcl scripts/png_palette.py
	mkdir -p $(REPORT_DIR) $(dir $@)
	DEF=$(PICTURE_DEF) START_DEF=$(PICTURE_START_DEF) IMAGE=$(REPORT_DIR)/$(PICTURE_NAME)_full.png \
	  PROJECT_DIR=$(PROJECT) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 scripts/layout_picture.tcl > $(REPORT_DIR)/$(PICTURE_NAME)_picture.log 2>&1 || \
	  (tail -20 $(REPORT_DIR)/$(PICTURE_NAME)_picture.log; exit 1)
	grep '^Picture:' $(REPORT_DIR)/$(PICTURE_NAME)_picture.log
	python3 scripts/png_palette.py $(REPORT_DIR)/$(PICTURE_NAME)_full.png $@ 32

# Hand-off views for chip integration from the routed database: GDS, abstract, netlist, parasitics,
# constraints of both modes at each corner that stand alone, with the port budgets resolved to delays
# on this layout, and a timing model of the ports at each corner. Each step is a session of its own.
# The constraints are timed against the project's own, endpoint by endpoint, and every mode at every
# corner is then read back from the views and the kit's cell views alone.
HANDOFF_DIR := $(PROJECT)/build/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(BUILD)/logs/asap7/rushlight_ctb/base

# $(1): script in flow/, $(2): its settings, $(3): log name; the log is kept and its tail shown on failure
handoff_run = $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/flow/$(1) HANDOFF_DIR=$(HANDOFF_DIR) $(2) \
  RUN_LOG_NAME_STEM=7_handoff_$(3) > /dev/null 2>&1 || { tail -20 $(HANDOFF_LOGS)/7_handoff_$(3).log; exit 1; }

.PHONY: handoff handoff-check check-handoff-cases
handoff: $(FINAL_GDS) flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/rushlight_ctb.gds
	$(call handoff_run,handoff.tcl,HANDOFF_STEP=layout,layout)
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call handoff_run,handoff_sdc.tcl,HANDOFF_STEP=constraints HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner,sdc_$${mode}_$$corner); \
	    grep '^Hand-off constraints' $(HANDOFF_LOGS)/7_handoff_sdc_$${mode}_$$corner.log; \
	    $(call handoff_run,handoff_sdc.tcl,HANDOFF_STEP=compare HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner,compare_$${mode}_$$corner); \
	    grep '^Hand-off comparison' $(HANDOFF_LOGS)/7_handoff_compare_$${mode}_$$corner.log; \
	  done; \
	  $(call handoff_run,handoff.tcl,HANDOFF_STEP=model HANDOFF_CORNER=$$corner,model_$$corner); \
	done
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    ( $(call handoff_run,handoff.tcl,HANDOFF_STEP=check HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner,check_$${mode}_$$corner) ) \
	      || status=1; \
	    grep -E '^(netlist|constraints|setup check|timing|abstract|SS |FF |PASS|FAIL)' \
	      $(HANDOFF_LOGS)/7_handoff_check_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# The read-back and the comparison on their bad inputs in tests/cases, after make handoff: constraints
# read after those of the mode on their Mode line, at SS, by the step on their Step line (the read-back
# if none), each of which must fail with every message on its Expect lines
check-handoff-cases:
	status=0; \
	cases="$(wildcard tests/cases/handoff_*.sdc)"; test -n "$$cases" || { echo "no hand-off cases found"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sdc); \
	  mode=$$(sed -n 's|^# Mode: ||p' $$case); \
	  expected=$$(sed -n 's|^# Expect: ||p' $$case); \
	  settings="HANDOFF_MODE=$$mode HANDOFF_CORNER=SS HANDOFF_CASE=$(PROJECT)/$$case"; \
	  if grep -q '^# Step: compare' $$case; then \
	    ( $(call handoff_run,handoff_sdc.tcl,HANDOFF_STEP=compare $$settings,case_$$name) ) > /dev/null; \
	  else \
	    ( $(call handoff_run,handoff.tcl,HANDOFF_STEP=check $$settings,case_$$name) ) > /dev/null; \
	  fi && result=passed || result=failed; \
	  log=$(HANDOFF_LOGS)/7_handoff_case_$$name.log; \
	  unmatched=$$(printf '%s\n' "$$expected" | while IFS= read -r line; do grep -qF -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$result = failed ] && [ -n "$$expected" ] && [ -z "$$unmatched" ]; then \
	    echo "$$name: failed as expected"; grep '^FAIL' $$log | head -3; \
	  else echo "$$name: $$result, expected to fail with: $$expected"; status=1; fi; \
	done; \
	exit $$status

# The integration notes' pin tables, which stay release 1.0's, against the final DEF and the LEF abstract
# of make handoff, and the same check on the bad inputs in tests/cases (sed scripts applied to the view
# on their View line, the DEF unless it says lef), each of which must fail with the message on its
# Expect line. An abstract that is missing or older than the final DEF fails the check.
HANDOFF_LEF := $(HANDOFF_DIR)/rushlight_ctb.lef
define pin_abstract_ready
if [ ! -s $(HANDOFF_LEF) ]; then echo "no LEF abstract $(HANDOFF_LEF), make handoff makes it"; false; \
elif [ ! $(HANDOFF_LEF) -nt $(FINAL_DEF) ]; then echo "$(HANDOFF_LEF) is older than $(FINAL_DEF)"; false; fi
endef

.PHONY: check-pins check-pins-cases
check-pins: $(FINAL_DEF)
	status=0; \
	python3 scripts/pin_table.py --check $(FINAL_DEF) doc/integration.rst || status=1; \
	{ $(pin_abstract_ready); } && python3 scripts/pin_table.py --check $(HANDOFF_LEF) doc/integration.rst || status=1; \
	exit $$status

check-pins-cases: $(FINAL_DEF)
	rm -rf $(CASE_DIR)/pins && mkdir -p $(CASE_DIR)/pins
	status=0; cases="$(wildcard tests/cases/pins_*.sed)"; test -n "$$cases" || { echo "no pin cases found"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sed); \
	  view=$$(sed -n 's|^# View: ||p' $$case); \
	  case "$$view" in \
	    lef) source=$(HANDOFF_LEF); { $(pin_abstract_ready); } || { status=1; continue; } ;; \
	    ""|def) view=def; source=$(FINAL_DEF) ;; \
	    *) echo "$$name: view '$$view' is neither def nor lef"; status=1; continue ;; \
	  esac; \
	  sed -f $$case $$source > $(CASE_DIR)/pins/$$name.$$view; \
	  if cmp -s $$source $(CASE_DIR)/pins/$$name.$$view; then echo "$$name: the case changed nothing"; status=1; continue; fi; \
	  python3 scripts/pin_table.py --check $(CASE_DIR)/pins/$$name.$$view doc/integration.rst > $(CASE_DIR)/pins/$$name.log 2>&1 \
	    && result=passed || result=failed; \
	  expect=$$(sed -n 's|^# Expect: ||p' $$case); \
	  if [ $$result = failed ] && [ -n "$$expect" ] && grep -qF -- "$$expect" $(CASE_DIR)/pins/$$name.log; then \
	    echo "$$name: failed as expected ($$expect)"; \
	  else echo "$$name: $$result, expected to fail with '$$expect'"; status=1; fi; \
	done; \
	exit $$status

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACED_DEF)
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl PLACED_DEF=$(PLACED_DEF) \
	  SYNTH_STAT=$(SYNTH_DIR)/cell_usage.txt RUN_LOG_NAME_STEM=3_check_floorplan FLOORPLAN_CASE=

# The floorplan check and the target report on their bad inputs in tests/cases. Each case file is
# sourced after the layout is read, changes the design or its timing in memory only, and must
# make the check fail with the message in its Expect line. Floorplan cases read the placed DEF and take
# seconds, so CI runs them; target cases need the routed DEF and a few minutes each at SS.
LAYOUT_CASE_DIR := $(BUILD)/cases
.PHONY: check-cases-layout check-cases-floorplan check-cases-targets check-cases-cell-kinds
check-cases-layout: check-cases-floorplan check-cases-targets check-cases-cell-kinds

# Shell lines that judge one case run from $$case, $$name, $$log and $$result
define case_verdict
expect=$$(sed -n 's|^# Expect: ||p' $$case); \
if [ $$result = failed ] && [ -n "$$expect" ] && grep -qF "$$expect" $$log; then \
  echo "$$name: failed as expected ($$expect)"; \
else echo "$$name: $$result, expected to fail with '$$expect'"; status=1; fi
endef

check-cases-floorplan: $(PLACED_DEF)
	$(if $(wildcard tests/cases/floorplan_*.tcl),,$(error No floorplan cases in tests/cases))
	rm -rf $(LAYOUT_CASE_DIR)/floorplan && mkdir -p $(LAYOUT_CASE_DIR)/floorplan
	status=0; \
	for case in $(abspath $(wildcard tests/cases/floorplan_*.tcl)); do \
	  name=$$(basename $$case .tcl); log=$(LAYOUT_CASE_DIR)/floorplan/$$name.log; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl PLACED_DEF=$(PLACED_DEF) \
	    SYNTH_STAT=$(SYNTH_DIR)/cell_usage.txt RUN_LOG_NAME_STEM=3_case_$$name FLOORPLAN_CASE=$$case \
	    > $$log 2>&1 && result=passed || result=failed; \
	  $(case_verdict); \
	done; \
	exit $$status

# The first case extracts the parasitics and the others read them. An ECO's make gives its own cases.
TARGET_CASES ?= $(wildcard tests/cases/targets_*.tcl)
check-cases-targets: $(FINAL_DEF)
	$(if $(TARGET_CASES),,$(error No target report cases in tests/cases))
	rm -rf $(LAYOUT_CASE_DIR)/targets && mkdir -p $(LAYOUT_CASE_DIR)/targets
	status=0; \
	for case in $(abspath $(TARGET_CASES)); do \
	  name=$$(basename $$case .tcl); log=$(LAYOUT_CASE_DIR)/targets/$$name.log; \
	  $(call target_report,SS,$(LAYOUT_CASE_DIR)/targets/rushlight_ctb_final.spef,$(LAYOUT_CASE_DIR)/targets/$$name,$$case) \
	    && result=passed || result=failed; \
	  $(case_verdict); \
	done; \
	exit $$status

# The release goals of make cell-kinds on their bad inputs, each of which changes the routed database
# in memory
check-cases-cell-kinds: $(FINAL_DEF)
	$(if $(wildcard tests/cases/cell_kinds_*.tcl),,$(error No cell kinds cases in tests/cases))
	rm -rf $(LAYOUT_CASE_DIR)/cell_kinds && mkdir -p $(LAYOUT_CASE_DIR)/cell_kinds
	status=0; \
	for case in $(abspath $(wildcard tests/cases/cell_kinds_*.tcl)); do \
	  name=$$(basename $$case .tcl); log=$(LAYOUT_CASE_DIR)/cell_kinds/$$name.log; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT)/scripts/cell_kinds.tcl CELL_KINDS_DB=$(CELL_KINDS_DB) \
	    SYNTH_NETLIST=$(NETLIST) CELL_KINDS_REPORT=$(LAYOUT_CASE_DIR)/cell_kinds/$$name.txt \
	    CELL_KINDS_CASE=$$case RUN_LOG_NAME_STEM=cell_kinds_case_$$name > $$log 2>&1 \
	    && result=passed || result=failed; \
	  $(case_verdict); \
	done; \
	exit $$status

# The flow's checks through placement, as CI runs them
checks: check-floorplan early equivalence

# Constraints and taps judged by sign-off before routing
early: $(PLACED_DEF)
	signoff run signoff/rushlight_ctb.toml -j 4 --out $(BUILD)/early --early $(PLACED_DEF)

# The placed netlist proved equal to the RTL
equivalence: $(PLACED_DEF)
	$(call equiv_run,$(realpath $(BUILD))/equivalence,$(SYNTH_DIR)/hints,$(BUILD)/rushlight_ctb_placed.v,$(SYNTH_RTL))

# Scan shift simulation of the final netlist and the four-state reset check of the RTL and that netlist
SIM_DIR := $(BUILD)/sim
FINAL_NETLIST := $(RESULTS)/6_final.v
SIM_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(shell sed -n 's/.*localparam int SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/ctb_pkg.sv)
RESET_RTL_FILES ?= $(RTL_FILES)
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

.PHONY: scan-sim reset-check reset-check-rtl reset-check-netlist check-cases

$(FINAL_NETLIST): $(FINAL_DEF)

# The kit's models are its RVT cells, which have the functions and pins of the netlist's LVT and SLVT
# cells, so they stand in for them under a copy of the netlist with the names changed
define gate_netlist
	$(if $(KIT_CELL_MODELS),,$(error No ASAP7 cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell))
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# $(1): log, $(2): the line that a passing run ends with
define sim_verdict
	status=$$?; cat $(1); test $$status -eq 0 && grep -q '^$(2)' $(1)
endef

scan-sim: $(SIM_NETLIST) scripts/scan_shift.py
	rm -rf $(SIM_DIR)/scan && mkdir -p $(SIM_DIR)/scan
	$(call gate_netlist,$(SIM_NETLIST),$(SIM_DIR)/scan/netlist.v)
	python3 scripts/scan_shift.py $(SIM_DIR)/scan/netlist.v $(SCAN_CHAINS) $(SIM_DIR)/scan/scan_shift_tb.sv
	printf '%s\n' $(KIT_CELL_MODELS) $(abspath $(MACRO_MODELS)) $(SIM_DIR)/scan/netlist.v \
	  $(SIM_DIR)/scan/scan_shift_tb.sv > $(SIM_DIR)/scan/files.f
	$(call sim_gate_run,$(SIM_DIR)/scan/files.f,scan_shift_tb) > $(SIM_DIR)/scan/scan.log 2>&1; \
	$(call sim_verdict,$(SIM_DIR)/scan/scan.log,SCAN PASS)

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	rm -rf $(SIM_DIR)/reset_rtl && mkdir -p $(SIM_DIR)/reset_rtl
	printf '%s\n' $(RESET_DEFINES) $(abspath $(RESET_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) scripts/reset_check_tb.sv) \
	  > $(SIM_DIR)/reset_rtl/files.f
	$(call sim_run,$(SIM_DIR)/reset_rtl/files.f,reset_check_tb) > $(SIM_DIR)/reset_rtl/reset.log 2>&1; \
	$(call sim_verdict,$(SIM_DIR)/reset_rtl/reset.log,RESET CHECK PASS)

reset-check-netlist: $(SIM_NETLIST)
	rm -rf $(SIM_DIR)/reset_netlist && mkdir -p $(SIM_DIR)/reset_netlist
	$(call gate_netlist,$(SIM_NETLIST),$(SIM_DIR)/reset_netlist/netlist.v)
	printf '%s\n' $(KIT_CELL_MODELS) $(abspath $(MACRO_MODELS) rtl/ctb_pkg.sv) $(SIM_DIR)/reset_netlist/netlist.v \
	  $(abspath scripts/reset_check_tb.sv) > $(SIM_DIR)/reset_netlist/files.f
	$(call sim_gate_run,$(SIM_DIR)/reset_netlist/files.f,reset_check_tb) > $(SIM_DIR)/reset_netlist/reset.log 2>&1; \
	$(call sim_verdict,$(SIM_DIR)/reset_netlist/reset.log,RESET CHECK PASS)

# The other tracker sizes that the requirements accept, 24 and 48 entries: the RTL elaborated by the
# rules check and run through the reset check
TRACKER_SIZES := 24 48
.PHONY: tracker-sizes
tracker-sizes:
	for entries in $(TRACKER_SIZES); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rushlight_ctb -GTRACKER_ENTRIES=$$entries \
	    $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) || exit 1; \
	  $(MAKE) --no-print-directory reset-check-rtl SIM_DIR=$(SIM_DIR)/tracker_$$entries \
	    RESET_DEFINES=+define+TRACKER_ENTRIES=$$entries || exit 1; \
	done

# Both checks on their bad inputs in tests/cases, each of which must fail with the message in its
# Expect line: netlists of three chains for the scan check, and an RTL patch for the reset check
CASE_DIR := $(SIM_DIR)/cases
check-cases:
	rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)
	status=0; \
	case=tests/cases/prerequisites_absent.txt; \
	for install in 0 1; do \
	  name=prerequisites_absent_install_$$install; \
	  PREREQUISITES_INSTALL=$$install scripts/prerequisites.sh $$(sed -n 's|^Items: ||p' $$case) \
	    > $(CASE_DIR)/$$name.log 2>&1 && result=passed || result=failed; \
	  missed=$$(sed -n 's|^Expect: ||p' $$case | while read -r expect; do \
	    grep -qF "$$expect" $(CASE_DIR)/$$name.log || echo "'$$expect'"; done); \
	  if [ $$result = failed ] && [ -z "$$missed" ]; then echo "$$name: failed as expected"; \
	  else echo "$$name: $$result, expected to fail with $$missed"; status=1; fi; \
	done; \
	for netlist in $(wildcard tests/cases/scan_*.v); do \
	  name=$$(basename $$netlist .v); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SIM_NETLIST=$$netlist SCAN_CHAINS=3 \
	    SIM_DIR=$(CASE_DIR)/$$name > $(CASE_DIR)/$$name.log 2>&1 && result=passed || result=failed; \
	  expect=$$(sed -n 's|^// Expect: ||p' $$netlist); \
	  if [ $$result = failed ] && [ -n "$$expect" ] && grep -qF "$$expect" $(CASE_DIR)/$$name.log; then \
	    echo "$$name: failed as expected ($$expect)"; \
	  else echo "$$name: $$result, expected to fail with '$$expect'"; status=1; fi; \
	done; \
	for change in $(wildcard tests/cases/reset_check_*.patch); do \
	  name=$$(basename $$change .patch); \
	  mkdir -p $(CASE_DIR)/$$name && cp -r rtl $(CASE_DIR)/$$name/ && patch -s -d $(CASE_DIR)/$$name -p1 < $$change && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-check-rtl \
	    RESET_RTL_FILES="$(addprefix $(CASE_DIR)/$$name/,$(RTL_FILES))" SIM_DIR=$(CASE_DIR)/$$name \
	    > $(CASE_DIR)/$$name.log 2>&1 && result=passed || result=failed; \
	  expect=$$(sed -n 's|^Expect: ||p' $$change); \
	  if [ $$result = failed ] && [ -n "$$expect" ] && grep -qF "$$expect" $(CASE_DIR)/$$name.log; then \
	    echo "$$name: failed as expected ($$expect)"; \
	  else echo "$$name: $$result, expected to fail with '$$expect'"; status=1; fi; \
	done; \
	exit $$status

# The overflow assertions of the flit queue and the outbound credit count in a testbench of their
# own. Each must fire on its overflow after reset, neither may fire before the first reset from a
# random start, and the random start must trip them once their reset gate is patched out.
ASSERTION_TB := tests/cases/overflow_assertions_tb.sv
ASSERTION_RTL := rtl/ctb_clock_gate.sv rtl/ctb_flit_queue.sv rtl/ctb_chi_tx_channel.sv
ASSERTION_SEEDS := 1 2 3 4 5 6 7 8
ASSERTION_DIR := $(SIM_DIR)/assertions
.PHONY: check-assertions
check-assertions:
	rm -rf $(ASSERTION_DIR) && mkdir -p $(ASSERTION_DIR)/ungated
	printf '%s\n' $(abspath $(CELL_MODELS) $(ASSERTION_RTL) $(ASSERTION_TB)) > $(ASSERTION_DIR)/files.f
	status=0; \
	for name in queue_overflow credit_overflow; do \
	  $(call sim_run,$(ASSERTION_DIR)/files.f,overflow_assertions_tb) +case=$$name > $(ASSERTION_DIR)/$$name.log 2>&1 \
	    && result=passed || result=failed; \
	  expect=$$(sed -n "s|^// Expect $$name: ||p" $(ASSERTION_TB)); \
	  if [ $$result = failed ] && [ -n "$$expect" ] && grep -qF "$$expect" $(ASSERTION_DIR)/$$name.log; then \
	    echo "$$name: failed as expected ($$expect)"; \
	  else echo "$$name: $$result, expected to fail with '$$expect'"; status=1; fi; \
	done; \
	for seed in $(ASSERTION_SEEDS); do \
	  log=$(ASSERTION_DIR)/random_start_$$seed.log; \
	  $(call sim_random_run,$(ASSERTION_DIR)/files.f,overflow_assertions_tb,$$seed) +case=random_start > $$log 2>&1 \
	    && grep -q '^ASSERTION CASE PASS' $$log && echo "random start, seed $$seed: passed" \
	    || { echo "random start, seed $$seed: failed, see $$log"; status=1; }; \
	done; \
	change=tests/cases/overflow_assertions_ungated.patch; \
	cp $(ASSERTION_RTL) $(ASSERTION_DIR)/ungated/ && patch -s -d $(ASSERTION_DIR)/ungated -p2 < $$change && \
	printf '%s\n' $(abspath $(CELL_MODELS)) $(addprefix $(ASSERTION_DIR)/ungated/,$(notdir $(ASSERTION_RTL))) \
	  $(abspath $(ASSERTION_TB)) > $(ASSERTION_DIR)/ungated/files.f && \
	$(call sim_random_run,$(ASSERTION_DIR)/ungated/files.f,overflow_assertions_tb,1) +case=random_start \
	  > $(ASSERTION_DIR)/ungated.log 2>&1 && result=passed || result=failed; \
	expect=$$(sed -n 's|^Expect: ||p' $$change); \
	if [ $$result = failed ] && [ -n "$$expect" ] && grep -qF "$$expect" $(ASSERTION_DIR)/ungated.log; then \
	  echo "random start without the reset gate: failed as expected ($$expect)"; \
	else echo "random start without the reset gate: $$result, expected to fail with '$$expect'"; status=1; fi; \
	exit $$status

# Release 1.2's final DEF, held to the digest of its release run signoff-18. The bad-input case is a
# digest file that names another content for the same DEF, which the step must refuse.
LANE_ERRORS_DEF_DIGEST ?= eco/lane_errors/final_def.sha256
.PHONY: lane-errors-digest check-cases-digest
lane-errors-digest: lane-errors-final
	sha256sum --check --strict $(LANE_ERRORS_DEF_DIGEST)

# Release 1.3's final DEF, held to the digest of its rebuild from commit 2445921, whose layout scripts are
# those of its development sign-off run signoff-20 (44f9db1)
LANE_RESTART_DEF_DIGEST ?= eco/lane_restart/final_def.sha256
.PHONY: lane-restart-digest
lane-restart-digest: lane-restart-final
	sha256sum --check --strict $(LANE_RESTART_DEF_DIGEST)

check-cases-digest: lane-errors-final
	@if $(MAKE) --no-print-directory lane-errors-digest LANE_ERRORS_DEF_DIGEST=tests/cases/digest_other_def.sha256 \
	  > $(BUILD)/digest_case.log 2>&1; then echo "other digest: passed, expected to fail"; exit 1; \
	else grep -q 'FAILED' $(BUILD)/digest_case.log && echo "other digest: failed as expected"; fi

# Sign-off of the releases from the committed files: 1.1 and 1.4, each laid out to GDS by the same
# flow, 1.1 from rtl/ and 1.4 from the copy with the three patches. The sign-off command judges both
# configurations side by side in folders of their own, and then the project's own checks of what the
# command does not measure run for both. Releases 1.2 and 1.3, functional ECOs on the routed layouts
# of 1.1 and 1.2, are not rebuilt here: their targets stay in eco/ (runs/releases.rst names the
# commits at which they run). Each step runs even when an earlier one fails.
SIGNOFF_STEPS := reports cell-kinds scan-sim reset-check handoff check-handoff-cases check-pins check-pins-cases \
  check-cases check-assertions check-cases-layout
PORT_FIXES_SIGNOFF_STEPS := port-fixes-reports port-fixes-check-cases-targets port-fixes-cell-kinds \
  port-fixes-scan-sim port-fixes-reset-check port-fixes-handoff port-fixes-check-pins \
  port-fixes-check-assertions lane-restart-model
SIGNOFF_STATUS := $(PROJECT)/build/signoff-status
.PHONY: prerequisites signoff signoff-checks signoff-run lane-errors-signoff-run lane-restart-signoff-run port-fixes-signoff-run

# SIGNOFF_ARGS=--record renews runs/signoff.csv, to be committed after a change that moves the figures.
# LANE_ERRORS_SIGNOFF_ARGS, LANE_RESTART_SIGNOFF_ARGS and PORT_FIXES_SIGNOFF_ARGS, which default to it,
# give the ECOs' runs their own. $(1): threads.
LANE_ERRORS_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LANE_RESTART_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
PORT_FIXES_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
signoff_command = signoff run signoff/rushlight_ctb.toml -j $(1) --out build/signoff/rushlight_ctb $(SIGNOFF_ARGS)
lane_errors_signoff_command = signoff run signoff/rushlight_ctb_lane_errors.toml -j $(1) \
  --out build/signoff/rushlight_ctb_lane_errors $(LANE_ERRORS_SIGNOFF_ARGS)
lane_restart_signoff_command = signoff run signoff/rushlight_ctb_lane_restart.toml -j $(1) \
  --out build/signoff/rushlight_ctb_lane_restart $(LANE_RESTART_SIGNOFF_ARGS)
port_fixes_signoff_command = signoff run signoff/rushlight_ctb_port_fixes.toml -j $(1) \
  --out build/signoff/rushlight_ctb_port_fixes $(PORT_FIXES_SIGNOFF_ARGS)

# $(1): step, $(2): the command that runs it; the result goes to $(SIGNOFF_STATUS)/STEP.status
define signoff_step
if $(2); then echo pass > $(SIGNOFF_STATUS)/$(1).status; else echo fail > $(SIGNOFF_STATUS)/$(1).status; fi
endef

# The runs call the sign-off command directly, since two makes that both check the layout's content
# stamps would write the same stamp files at once. Each takes four threads: at six each two runs used
# 46.6 GB of the machine's 47 in their first ten minutes and the kernel killed one of them, where one
# run alone at six threads used at most 23 GB (run record Release 1.2, signoff-17).
SIGNOFF_SIDE_JOBS := 4
SIGNOFF_RUNS := signoff-run port-fixes-signoff-run
SIGNOFF_ALL_STEPS := $(SIGNOFF_STEPS) $(PORT_FIXES_SIGNOFF_STEPS)
# What the builds, the runs and the own steps use is checked, and a missing Debian package installed
# (scripts/prerequisites.sh), before anything is built, so that nothing fails for want of a tool hours in
SIGNOFF_PREREQUISITES := signoff openroad klayout verilator python3 python:numpy patch sha256sum cmp \
  $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE) $(MODEL_PREREQUISITES)

prerequisites:
	@scripts/prerequisites.sh $(SIGNOFF_PREREQUISITES)

signoff: prerequisites
	@$(MAKE) --no-print-directory signoff-checks

signoff-checks: $(FINAL_GDS) port-fixes-gds
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/*.status $(SIGNOFF_STATUS)/*.log
	@{ $(call signoff_step,signoff-run,$(call signoff_command,$(SIGNOFF_SIDE_JOBS))) > $(SIGNOFF_STATUS)/signoff-run.log 2>&1; } & \
	{ $(call signoff_step,port-fixes-signoff-run,$(call port_fixes_signoff_command,$(SIGNOFF_SIDE_JOBS))) \
	  > $(SIGNOFF_STATUS)/port-fixes-signoff-run.log 2>&1; } & \
	wait
	@cat $(addprefix $(SIGNOFF_STATUS)/,$(addsuffix .log,$(SIGNOFF_RUNS)))
	@for step in $(SIGNOFF_ALL_STEPS); do \
	  $(call signoff_step,$$step,$(MAKE) --no-print-directory $$step); \
	done
	@failed=0; for step in $(SIGNOFF_RUNS) $(SIGNOFF_ALL_STEPS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$step.status); echo "$$step: $$result"; \
	  test $$result = pass || failed=1; \
	done; test $$failed -eq 0

signoff-run: $(FINAL_GDS)
	$(call signoff_command,8)

lane-errors-signoff-run: lane-errors-gds
	$(call lane_errors_signoff_command,8)

lane-restart-signoff-run: lane-restart-gds
	$(call lane_restart_signoff_command,8)

port-fixes-signoff-run: port-fixes-gds
	$(call port_fixes_signoff_command,8)

clean:
	rm -rf $(BUILD)

FORCE:

# CI: the function checks of sign-off with coverage and mutants, release 1.4's patched bench, the simulation
# checks' and assertions' bad-input cases, the flow through placement with its gate, the floorplan and scan check with its bad-input cases, the equivalence proof of the placed netlist and sign-off's early check of the placed DEF.
# Each step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := ci-function ci-port-fixes ci-cases ci-place ci-floorplan ci-equivalence ci-early
.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.status
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo pass > $(BUILD)/ci/$$step.status; \
	  else echo fail > $(BUILD)/ci/$$step.status; fi; \
	done
	@passed=$$(grep -l pass $(BUILD)/ci/*.status | wc -l); failed=$$(grep -l fail $(BUILD)/ci/*.status | wc -l); \
	for step in $(CI_STEPS); do echo "$$step: $$(cat $(BUILD)/ci/$$step.status)"; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-function:
	signoff run signoff/rushlight_ctb.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Release 1.4's copy with the three ECOs' patches: the lock, its design description and its bench, which
# holds the tests of releases 1.2 and 1.3 as well
ci-port-fixes: port-fixes-source
	signoff run signoff/rushlight_ctb_port_fixes.toml --only lock,design,bench -j 8 --out build/signoff/ci-port-fixes

ci-cases: check-cases check-assertions

ci-place: $(PLACED_DEF)

ci-floorplan: check-floorplan check-cases-floorplan

ci-equivalence: equivalence

ci-early: early

# Functional ECOs: release 1.2's lane_errors on 1.1, release 1.3's lane_restart on 1.2, release 1.4's
# port_fixes on 1.3
include eco/eco.mk
include eco/lane_errors/settings.mk
include eco/lane_restart/settings.mk
include eco/lane_restart/checks.mk
include eco/port_fixes/settings.mk
include eco/port_fixes/checks.mk
