# Tool commands: gatesyn synthesizes, laypnr places and routes (through the ORFS make flow),
# poppy simulates and eqcheck proves equivalence. See tools/README.rst.

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
SIM_EXE := poppy

# Hold repair: by default laypnr's repair also keeps slack in hand at endpoints that already meet the
# hold margin, which put 330 buffers on transmit outputs with about 200 ps of hold slack. Every hold
# repair of the layout scripts appends these arguments, and those scripts stop if the variable is unset.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Simulation: $(1) file list, $(2) top module, 4 threads. Netlists run from X without their cells'
# timing.
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads 4 --timescale 1ns/1ps
sim_gate_run = $(call sim_run,$(1),$(2)) -nospecify

# The same from a random two-state start of everything under the top $(2), drawn from seed $(3)
sim_random_run = $(call sim_run,$(1),$(2)) --two-state=random:$(3) --two-state-scope $(2)

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..., with its thread count pinned in the script
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# The synthesis log's summary lines: slack, area, cells, and any clock that it relaxed
SYNTH_SUMMARY = grep -E 'FLOW-04[0-6]'

# The same synthesis with its cells grouped by module afterwards, for counting them by unit
SYNTH_UNITS_RUN = SYNTH_UNITS=1 $(SYNTH_EXE) tools/synth.tcl

# RTL rules check
LINT_RUN = $(SYNTH_EXE) lint --rules chip --top rushlight_ctb

# Equivalence: the reference from the RTL without the scan outputs, which the RTL ties low and the
# stitched netlist drives, and the job that proves the placed netlist against it with scan_en held low
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
EQUIV_CLOCKS := 'core_clk', 'rx_fclk0', 'rx_fclk1', 'rx_fclk2', 'rx_fclk3', 'reg_clk'

# $(1): work folder (no link in its path), $(2): synthesis hints (its stages and clock gates), $(3): placed
# netlist, $(4): the RTL as synthesis read it. The inferred clock gates are read as the register enables
# that they replace.
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	cp -r $(2) $(1)/hints
	$(SYNTH_EXE) ref --top rushlight_ctb $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(4)
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/^(\s*)output (\[39:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(3) > $(1)/net/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/net.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: 'rushlight_ctb'" \
	  "verilog_design2_top: 'rushlight_ctb'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['hints']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: 8" \
	  "budget_wall_s: 900" > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml
endef
comma := ,
