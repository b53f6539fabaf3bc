# ===========================================================================
# config.mk: flow settings of the qtr level on IHP SG13G2
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME     = qtr
export DESIGN_NICKNAME = qtr
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT   ?= base

QTR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export QTR_ROOT

# The file list is read from design.json, so that sign-off and the flow build the same RTL
QTR_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QTR_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(QTR_ROOT)/,$(QTR_RTL))
export SDC_FILE       = $(QTR_ROOT)/constraints/qtr_flow.sdc

# ORFS unsets SDC_FILE after synthesis, and the clock tree step reads the SDC again
export QTR_FLOW_SDC   = $(QTR_ROOT)/constraints/qtr_flow.sdc

# Each stage loads its SDC and then this file, which restores the derates
export LAYER_PARASITICS_FILE = $(QTR_ROOT)/flow/timing_setup.tcl

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS     = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS      = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The SRAM's fast view is characterised at -55 C, the cells' at -40 C
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS        = slow fast

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 6666
export SYNTH_CANONICALIZE_TCL = $(QTR_ROOT)/flow/synth_keep.tcl

# The default ABC script gives slow logic on this kit, and its buffers are redone by repair
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline frozen with the RTL, 2,997,600 um2 at most; the netlist's utilization
# is reported against it in PRE_FLOORPLAN_TCL
export QTR_DIE_WIDTH  = 2049.12
export QTR_DIE_HEIGHT = 1462.86

# Targets of the outline at freeze, which scripts/check_floorplan.tcl holds each run to
export QTR_UTILIZATION = 0.53
export QTR_ASPECT      = 1.4

# Margins of whole sites and rows, so that the rows start at the core's corner
export QTR_MARGIN_X    = 10.08
export QTR_MARGIN_Y    = 11.34

export PRE_FLOORPLAN_TCL    = $(QTR_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(QTR_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(QTR_ROOT)/flow/check_macros.tcl
export PDN_TCL              = $(QTR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL         = $(QTR_ROOT)/flow/check_grid.tcl

# Pins are placed with the floorplan; without a pad ring the pads' views are not loaded
export FOOTPRINT_TCL         = $(QTR_ROOT)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# Tracks on the cells' grid, both ways on Metal1 to Metal5
export MAKE_TRACKS   = $(QTR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(QTR_ROOT)/flow/fastroute.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(QTR_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(QTR_ROOT)/flow/check_place.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 200
export CTS_CLUSTER_DIAMETER = 60

# Each rx clock gate sits at the centre of its sinks before the tree is built
export PRE_CTS_TCL = $(QTR_ROOT)/flow/clock_gates.tcl

# Port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(QTR_ROOT)/flow/post_cts.tcl

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# On run3's routed database the placement estimate read hold 0.10 ns better at the
# fast corner than sign-off's extraction, and setup 0.09 ns worse at the slow one
# (runs/correlation.rst), so hold keeps that reserve and setup a small one
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The placer reads the floorplan's milder adjustment, global routing these
export PRE_GLOBAL_ROUTE_TCL  = $(QTR_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(QTR_ROOT)/flow/post_grt.tcl

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
# Decap cells are left out of the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
