# ===========================================================================
# Makefile: build targets of the qtr level
# ===========================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

VARIANT ?= base
WORK    := $(CURDIR)/build/flow
STAMPS  := $(WORK)/stamps/$(VARIANT)
RESULTS := $(WORK)/results/ihp-sg13g2/qtr/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SCAN_REPLACE = run RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_2_scan_replace

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
FLOW_SDC      := constraints/qtr_flow.sdc constraints/qtr_func.sdc constraints/qtr_crossings.sdc constraints/qtr_grade.sdc
SYNTH_INPUTS  := $(RTL) flow/config.mk flow/synth_keep.tcl flow/scan_replace.tcl \
                 flow/scan_cells.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/tracks.tcl flow/timing_setup.tcl flow/checks.tcl flow/check_macros.tcl \
                    flow/check_grid.tcl $(FLOW_SDC)
PLACE_INPUTS     := flow/config.mk flow/scan_stitch.tcl flow/check_place.tcl flow/checks.tcl
CTS_INPUTS       := flow/config.mk flow/clock_gates.tcl flow/clock_balance.tcl flow/clock_pad.tcl flow/post_cts.tcl \
                    flow/fastroute.tcl flow/global_route.tcl \
                    flow/spare_cells.tcl flow/spares.tcl flow/eco_cells.tcl flow/sram_pins.tcl flow/clock_skew.tcl
GRT_INPUTS       := flow/config.mk flow/global_route.tcl flow/fastroute.tcl flow/post_grt.tcl flow/clock_skew.tcl
ROUTE_INPUTS     := flow/config.mk

# A stage runs when the hash of its inputs' content and names, the previous stage's stamp
# and the tool versions differs from its own stamp, so a fresh checkout with old results
# does not rebuild. Arguments: stage, previous stage, inputs, ORFS targets, result.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(STAMPS)/$(2).hash 2>/dev/null; yosys -V; openroad -version; sha256sum $(3); } \
	  | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(RESULTS)/$(5) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(RESULTS)/$(5) kept"; \
	else \
	  rm -f $(STAMPS)/$(1).hash && $(ORFS) $(4) && echo $$hash > $(STAMPS)/$(1).hash; \
	fi
endef

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------
.PHONY: synth floorplan place cts grt route final gds check-floorplan

# Scan flip-flops replace the plain ones in the netlist, before the SDC is first read
synth:
	$(call stage,synth,none,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys $(SCAN_REPLACE) do-1_synth,1_synth.odb)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb)

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),do-place,3_place.odb)

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),do-cts,4_cts.odb)

grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),do-5_1_grt,5_1_grt.odb)

route: grt
	$(call stage,route,grt,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

final: route
	$(call stage,final,route,$(ROUTE_INPUTS),do-finish,6_final.odb)

gds: final
	$(call stage,gds,final,$(ROUTE_INPUTS),do-gds,6_final.gds)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check-floorplan: place
	openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on the release database (unless SPARES_DIR is set), with the spare
# cells counted by region and those named in SPARES_USED counted as used
SPARES_DIR  ?= $(ECO_DIR)
SPARES_USED ?=
.PHONY: check-spares
check-spares:
	QTR_SPARES=1 QTR_SPARES_USED=$(SPARES_USED) QTR_FLOORPLAN_DB=$(SPARES_DIR)/2_floorplan.odb \
	  QTR_PLACED_DB=$(SPARES_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci four-state model-test

ci:
	scripts/ci_checks.sh

four-state:
	scripts/four_state.sh build/four_state

model-test:
	python3 model/test_model.py

# ---------------------------------------------------------------------------
# Hold and electrical ECO on the routed database of ECO_FROM, into ECO_VARIANT
# ---------------------------------------------------------------------------
# The tree is built in the clock tree stage. The ECO takes out the rebuffer
# chains, then splits the few clock leaves whose far sinks miss the slew
# limit, sizes for setup and repairs hold, slew and capacitance on sign-off's
# extraction, and routes only the nets that it changes.
ECO_FROM    ?= base
ECO_VARIANT ?= release
ECO_DIR     := $(WORK)/results/ihp-sg13g2/qtr/$(ECO_VARIANT)
ECO_INPUTS  := flow/eco_chains.tcl flow/eco_extract.tcl flow/eco_load.tcl flow/eco_route.tcl flow/eco_repair.tcl \
               flow/eco_drc.tcl flow/config.mk $(FLOW_SDC)
ECO_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
          NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_VARIANT)
.PHONY: eco

eco:
	$(MAKE) --no-print-directory gds VARIANT=$(ECO_FROM)
	@hash=$$( { cat $(WORK)/stamps/$(ECO_FROM)/gds.hash; sha256sum $(ECO_INPUTS); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(ECO_DIR)/6_final.gds ] && [ "$$hash" = "$$(cat $(WORK)/stamps/$(ECO_VARIANT).hash 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, $(ECO_DIR)/6_final.gds kept"; \
	else \
	  rm -rf $(ECO_DIR) $(WORK)/stamps/$(ECO_VARIANT).hash && mkdir -p $(ECO_DIR) && \
	  for file in 1_2_yosys.v 2_floorplan.odb 4_cts.odb 5_route.sdc 6_final.odb 6_final.sdc; do \
	    cp $(WORK)/results/ihp-sg13g2/qtr/$(ECO_FROM)/$$file $(ECO_DIR)/ || exit 1; \
	  done && \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_chains.tcl RUN_LOG_NAME_STEM=6_0_eco_chains && \
	  QTR_ECO_DB=6_0_chains.odb QTR_ECO_SPEF=6_0_eco_nominal.spef $(ECO_RUN) \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract && \
	  QTR_ECO_DB=6_0_chains.odb $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_drc.tcl RUN_LOG_NAME_STEM=6_0_eco_drc && \
	  $(ECO_RUN) do-6_final.sdc do-6_report do-gds && \
	  echo $$hash > $(WORK)/stamps/$(ECO_VARIANT).hash; \
	fi

# ---------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
# ---------------------------------------------------------------------------
.PHONY: views signoff

# The timing views take sign-off's extraction of each corner (SPEF_DIR), so they
# follow its parasitics step
VIEWS_VARIANT ?= $(ECO_VARIANT)
VIEWS_RESULTS := $(WORK)/results/ihp-sg13g2/qtr/$(VIEWS_VARIANT)
views: eco
	@set -e; \
	views=$(or $(VIEWS_DIR),build/views/$(VIEWS_VARIANT)); \
	spef=$(or $(SPEF_DIR),build/signoff/qtr_g600-$(VIEWS_VARIANT)/parasitics); \
	for name in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  [ -s $$spef/$$name.spef ] || { echo "views: no $$spef/$$name.spef; run sign-off's extraction first or set SPEF_DIR"; exit 1; }; \
	done; \
	rm -rf $$views; \
	for corner in slow typ fast; do \
	  QTR_VARIANT=$(VIEWS_VARIANT) QTR_CORNER=$$corner QTR_VIEWS=$$views QTR_SPEF_DIR=$$spef \
	    openroad -no_init -threads 4 -exit scripts/write_views.tcl; \
	done; \
	QTR_DB=$(VIEWS_RESULTS)/6_final.odb QTR_NETLIST=$$views/qtr.v openroad -no_init -exit scripts/write_netlist.tcl; \
	cp $(VIEWS_RESULTS)/6_final.gds $$views/qtr.gds; \
	cp constraints/qtr_grade.sdc constraints/qtr_func.sdc constraints/qtr_shift.sdc constraints/qtr_crossings.sdc \
	  constraints/qtr_func_g550.sdc constraints/qtr_shift_g550.sdc $$views/; \
	echo "views: $$views"

# The views against each other and against sign-off's timing of the same run (SIGNOFF_DIR)
.PHONY: check-views
check-views:
	$${PYTHON_EXE:-python3} scripts/check_views.py $(or $(VIEWS_DIR),build/views/$(VIEWS_VARIANT)) \
	  $(or $(SIGNOFF_DIR),build/signoff/qtr_g600-$(VIEWS_VARIANT))

# The whole sign-off of the release from a clean checkout: the flow to GDS, the
# hold and electrical ECO, sign-off under the 600 and the 550 Mbaud limits, the
# views and their check, the spares, the stricter antenna deck and the own
# measurements. Every step runs after a failure, and the target fails when any
# step does. RELEASE_STEPS names a subset of scripts/release_signoff.sh's steps.
SIGNOFF_JOBS  ?= 12
RELEASE_STEPS ?=

signoff: eco
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/release_signoff.sh $(RELEASE_STEPS)

# ---------------------------------------------------------------------------
# Antennas under the stricter deck, outside CI
# ---------------------------------------------------------------------------
ANTENNA_GDS   ?= $(ECO_DIR)/6_final.gds
ANTENNA_RATIO ?= 200
ANTENNA_OUT   ?= build/antenna/strict
.PHONY: antenna-strict

antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_RATIO) $(ANTENNA_OUT)

# ---------------------------------------------------------------------------
# Stop and restart campaign, outside CI
# ---------------------------------------------------------------------------
CAMPAIGN_SEEDS   ?= 20
CAMPAIGN_NETLIST ?=
CAMPAIGN_DESIGN  ?= design.json
.PHONY: campaign

# Every scenario of the testbench's campaign on the RTL, or on CAMPAIGN_NETLIST,
# at the rx period of CAMPAIGN_DESIGN
campaign:
	python3 scripts/campaign.py --seeds $(CAMPAIGN_SEEDS) --design $(CAMPAIGN_DESIGN) \
	  $(if $(CAMPAIGN_NETLIST),--netlist $(CAMPAIGN_NETLIST) --out build/campaign_netlist,--out build/campaign)

# ---------------------------------------------------------------------------
# Mutants of the loss flag logic
# ---------------------------------------------------------------------------
.PHONY: flag-mutants

flag-mutants:
	python3 scripts/flag_mutants.py --design design.json --out build/flag_mutants --jobs 8
