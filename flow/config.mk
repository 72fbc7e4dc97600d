# Layout settings for rushlight_ctb on ASAP7, read by the flow's Makefile

export DESIGN_NAME = rushlight_ctb
export DESIGN_NICKNAME = rushlight_ctb
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export NUM_CORES = 8
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Synthesis runs before the flow, which takes its netlist as is
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/rushlight_ctb.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rushlight_ctb_func.sdc
export CONSTRAINTS_FUNC = $(SDC_FILE)

# Libraries: LVT first, SLVT where timing needs it, both
# corners for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan: the outline of release 1.0, fixed so that chip integration keeps its place and pins. It
# was derived as a 1.6 to 1 core, long east-west, with 52% filled by the synthesized cells and the
# macros, and a 2 um margin; the core's corner lies on the site and row grid.
export DIE_AREA = 0 0 254.846 160.779
export CORE_AREA = 2.052 2.160 252.828 158.760
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Signal routing M2 to M7; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
# Timing-driven placement keeps the buffers of its last virtual repair, most of them on small nets with
# slack to spare; the repairs after the tree buffer what timing then needs
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree: register trees only, SRAM clock pins joined to the nearest leaf afterwards, then the
# port budgets read against the built tree before timing is repaired at both corners. SLVT buffers keep
# core_clk's insertion under 350 ps from the corner pin.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SCAN_ENABLE_SPAN = 60
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# The routed ECO removes a hold buffer only where hold then keeps this much beyond the margin, in ps
export HOLD_TRIM_GUARD = 2

# Routing: global routing with the project's layer reserves, repair on its parasitics, then the detailed
# router. Antenna repair runs after each, and finds nothing on ASAP7, whose LEF has no antenna rules.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final: M8 and M9 resistance for the grid's drop analysis, and the fakeregfile's empty layout
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_setup.tcl
export GDS_ALLOW_EMPTY = fake.*
