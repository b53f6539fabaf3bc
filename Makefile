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
FLOW_SDC      := constraints/qtr_flow.sdc constraints/qtr_func.sdc constraints/qtr_crossings.sdc
SYNTH_INPUTS  := $(RTL) flow/config.mk flow/synth_keep.tcl flow/scan_replace.tcl \
                 flow/scan_cells.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/tracks.tcl flow/timing_setup.tcl flow/checks.tcl flow/check_macros.tcl \
                    flow/check_grid.tcl $(FLOW_SDC)
PLACE_INPUTS     := flow/config.mk flow/scan_stitch.tcl flow/check_place.tcl flow/checks.tcl
CTS_INPUTS       := flow/config.mk flow/clock_gates.tcl flow/clock_balance.tcl flow/post_cts.tcl
GRT_INPUTS       := flow/config.mk flow/global_route.tcl flow/fastroute.tcl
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

# The same check on an ECO's routed database (ECO 1.1's unless SPARES_DIR is set), with
# the spare cells counted by region and those named in SPARES_USED counted as used
SPARES_DIR  ?= $(R11_DIR)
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
# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
# ---------------------------------------------------------------------------
.PHONY: views signoff

# The variants eco, r11 and r12 come from the ECO stages, every other one from the flow. The timing views
# take sign-off's extraction of each corner (SPEF_DIR), so they follow its parasitics step.
views: $(if $(filter eco,$(VARIANT)),eco,$(if $(filter r11,$(VARIANT)),eco-r11,$(if $(filter r12,$(VARIANT)),eco-r12,gds)))
	@set -e; \
	views=$(or $(VIEWS_DIR),build/views/$(VARIANT)); \
	spef=$(or $(SPEF_DIR),build/signoff/qtr-$(VARIANT)/parasitics); \
	for name in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  [ -s $$spef/$$name.spef ] || { echo "views: no $$spef/$$name.spef; run sign-off's extraction first or set SPEF_DIR"; exit 1; }; \
	done; \
	rm -rf $$views; \
	for corner in slow typ fast; do \
	  QTR_VARIANT=$(VARIANT) QTR_CORNER=$$corner QTR_VIEWS=$$views QTR_SPEF_DIR=$$spef \
	    openroad -no_init -threads 4 -exit scripts/write_views.tcl; \
	done; \
	QTR_DB=$(RESULTS)/6_final.odb QTR_NETLIST=$$views/qtr.v openroad -no_init -exit scripts/write_netlist.tcl; \
	cp $(RESULTS)/6_final.gds $$views/qtr.gds; \
	cp constraints/qtr_func.sdc constraints/qtr_shift.sdc constraints/qtr_crossings.sdc $$views/; \
	echo "views: $$views"

# The views against each other and against sign-off's timing of the same run (SIGNOFF_DIR)
.PHONY: check-views
check-views:
	$${PYTHON_EXE:-python3} scripts/check_views.py $(or $(VIEWS_DIR),build/views/$(VARIANT)) \
	  $(or $(SIGNOFF_DIR),build/signoff/qtr-$(VARIANT))

# The whole sign-off and the project's own measurements of releases 1.0, 1.1 and 1.2,
# from a clean checkout: the flow builds ECO_FROM, the ECO repairs it into the variant
# eco (release 1.0), ECO 1.1 adds its cells into the variant r11, ECO 1.2 joins spares
# in metal into the variant r12, and the views follow sign-off's extraction of each.
# Every step runs after a failure, and the target fails when any step does.
# RELEASE_STEPS names a subset of scripts/release_signoff.sh's steps.
SIGNOFF_JOBS  ?= 12
RELEASE_STEPS ?=

signoff: eco-r12 r12-synth
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/release_signoff.sh $(RELEASE_STEPS)

# ---------------------------------------------------------------------------
# ECO on the routed database of ECO_FROM, into the variant eco
# ---------------------------------------------------------------------------
ECO_FROM ?= run7
ECO_VARIANT ?= eco
ECO_DIR  := $(WORK)/results/ihp-sg13g2/qtr/$(ECO_VARIANT)
ECO_INPUTS := flow/eco_extract.tcl flow/eco_load.tcl flow/eco_route.tcl flow/eco_buffer.tcl \
              flow/eco_clock.tcl flow/eco.tcl flow/eco_drc.tcl flow/config.mk
ECO_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
          NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_VARIANT) run
.PHONY: eco

eco:
	$(MAKE) --no-print-directory gds VARIANT=$(ECO_FROM)
	@hash=$$( { cat $(WORK)/stamps/$(ECO_FROM)/gds.hash; sha256sum $(ECO_INPUTS); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(ECO_DIR)/6_final.gds ] && [ "$$hash" = "$$(cat $(WORK)/stamps/$(ECO_VARIANT).hash 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, $(ECO_DIR)/6_final.gds kept"; \
	else \
	  rm -rf $(ECO_DIR) $(WORK)/stamps/$(ECO_VARIANT).hash && mkdir -p $(ECO_DIR) && \
	  for file in 1_2_yosys.v 2_floorplan.odb 5_route.sdc 6_final.odb 6_final.sdc 6_final.spef; do \
	    cp $(WORK)/results/ihp-sg13g2/qtr/$(ECO_FROM)/$$file $(ECO_DIR)/ || exit 1; \
	  done && \
	  QTR_ECO_DB=6_final.odb QTR_ECO_SPEF=6_0_eco_buffer_nominal.spef $(ECO_RUN) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_buffer_extract && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_buffer.tcl RUN_LOG_NAME_STEM=6_0_eco_buffer && \
	  QTR_ECO_DB=6_0_eco_buffer.odb QTR_ECO_SPEF=6_0_eco_nominal.spef $(ECO_RUN) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_drc.tcl RUN_LOG_NAME_STEM=6_0_eco_drc && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	    NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds && \
	  echo $$hash > $(WORK)/stamps/$(ECO_VARIANT).hash; \
	fi

# ---------------------------------------------------------------------------
# ECO 1.1 on release 1.0's database (variant eco), into the variant r11 (R11_VARIANT)
# ---------------------------------------------------------------------------
R11_VARIANT ?= r11
R11_DIR    := $(WORK)/results/ihp-sg13g2/qtr/$(R11_VARIANT)
R11_INPUTS := flow/eco_r11.tcl flow/eco_cells.tcl flow/spares.tcl flow/eco_extract.tcl flow/eco_load.tcl \
              flow/eco_hold.tcl flow/eco_route.tcl flow/eco_drc.tcl flow/config.mk
R11_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
          NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(R11_VARIANT)
.PHONY: eco-r11

eco-r11: eco
	@hash=$$( { cat $(WORK)/stamps/$(ECO_VARIANT).hash; sha256sum $(R11_INPUTS); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(R11_DIR)/6_final.gds ] && [ "$$hash" = "$$(cat $(WORK)/stamps/$(R11_VARIANT).hash 2>/dev/null)" ]; then \
	  echo "eco-r11: inputs unchanged, $(R11_DIR)/6_final.gds kept"; \
	else \
	  rm -rf $(R11_DIR) $(WORK)/stamps/$(R11_VARIANT).hash && mkdir -p $(R11_DIR) && \
	  for file in 1_2_yosys.v 2_floorplan.odb 5_route.sdc 6_final.odb 6_final.sdc; do \
	    cp $(ECO_DIR)/$$file $(R11_DIR)/ || exit 1; \
	  done && \
	  $(R11_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_r11.tcl RUN_LOG_NAME_STEM=6_0_r11 && \
	  QTR_ECO_DB=6_1_fill.odb QTR_ECO_SPEF=6_0_r11_nominal.spef $(R11_RUN) \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_r11_extract && \
	  $(R11_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_r11_hold && \
	  $(R11_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_drc.tcl RUN_LOG_NAME_STEM=6_0_r11_drc && \
	  $(R11_RUN) do-6_final.sdc do-6_report do-gds && \
	  echo $$hash > $(WORK)/stamps/$(R11_VARIANT).hash; \
	fi

# ---------------------------------------------------------------------------
# ECO 1.2: patched sources, their synthesis, and the metal-only change on r11
# ---------------------------------------------------------------------------
# The RTL, testbench and model of release 1.2 are the frozen files with the
# patches of eco/r12 applied, in a copy under build/r12/src.
R12_SRC := build/r12/src
PLATFORM_LIB_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
R12_PATCHES := $(sort $(wildcard eco/r12/*.patch))
.PHONY: r12-src

r12-src:
	@rm -rf $(R12_SRC) && mkdir -p $(R12_SRC) && cp -r rtl tb model design.json $(R12_SRC)/
	@for patch in $(R12_PATCHES); do \
	  patch -s -p1 -d $(R12_SRC) --no-backup-if-mismatch < $$patch || { echo "r12-src: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(R12_SRC)

# The patched RTL synthesized as the flow synthesizes the frozen one, for the
# equivalence check alone
R12_SYNTH_VARIANT := r12_synth
R12_SYNTH_DIR     := $(WORK)/results/ihp-sg13g2/qtr/$(R12_SYNTH_VARIANT)
.PHONY: r12-synth

r12-synth: r12-src
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("$(R12_SRC)/design.json"))["files"]))'); \
	hash=$$( { yosys -V; openroad -version; sha256sum $$files $(SYNTH_INPUTS); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(R12_SYNTH_DIR)/1_2_yosys.v ] && [ "$$hash" = "$$(cat $(WORK)/stamps/$(R12_SYNTH_VARIANT).hash 2>/dev/null)" ]; then \
	  echo "r12-synth: inputs unchanged, $(R12_SYNTH_DIR)/1_2_yosys.v kept"; \
	else \
	  rm -f $(WORK)/stamps/$(R12_SYNTH_VARIANT).hash && mkdir -p $(WORK)/stamps && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	    NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(R12_SYNTH_VARIANT) \
	    VERILOG_FILES="$$(for file in $$files; do printf '%s ' $(CURDIR)/$$file; done)" \
	    do-yosys-canonicalize do-yosys $(SCAN_REPLACE) && \
	  echo $$hash > $(WORK)/stamps/$(R12_SYNTH_VARIANT).hash; \
	fi

# The metal-only change on release 1.1's database (variant r11), into the
# variant r12 (R12_VARIANT)
R12_VARIANT ?= r12
R12_DIR    := $(WORK)/results/ihp-sg13g2/qtr/$(R12_VARIANT)
R12_INPUTS := flow/eco_r12.tcl flow/eco_r12_taps.py flow/eco_cells.tcl flow/config.mk
R12_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
          NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(R12_VARIANT)
.PHONY: eco-r12

eco-r12: eco-r11
	@hash=$$( { cat $(WORK)/stamps/$(R11_VARIANT).hash; sha256sum $(R12_INPUTS); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(R12_DIR)/6_final.gds ] && [ "$$hash" = "$$(cat $(WORK)/stamps/$(R12_VARIANT).hash 2>/dev/null)" ]; then \
	  echo "eco-r12: inputs unchanged, $(R12_DIR)/6_final.gds kept"; \
	else \
	  rm -rf $(R12_DIR) $(WORK)/stamps/$(R12_VARIANT).hash && mkdir -p $(R12_DIR) && \
	  for file in 2_floorplan.odb 5_route.sdc 6_final.odb 6_final.sdc; do \
	    cp $(R11_DIR)/$$file $(R12_DIR)/ || exit 1; \
	  done && \
	  python3 flow/eco_r12_taps.py $(PLATFORM_LIB_TYP) $(R11_DIR)/6_final.v $(R12_DIR)/eco_r12_taps.tcl && \
	  rm -f $(R12_DIR)/eco_r12_skip.txt; \
	  for attempt in 1 2 3 4 5; do \
	    QTR_ECO_SKIP=$(R12_DIR)/eco_r12_skip.txt $(R12_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_r12.tcl \
	      RUN_LOG_NAME_STEM=6_0_r12 && break; \
	    [ $$attempt -lt 5 ] && [ -s $(R12_DIR)/eco_r12_skip.txt ] || exit 1; \
	    echo "eco-r12: attempt $$attempt left route markers, again without $$(cat $(R12_DIR)/eco_r12_skip.txt)"; \
	  done && \
	  $(R12_RUN) do-6_final.sdc do-6_report do-gds && \
	  echo $$hash > $(WORK)/stamps/$(R12_VARIANT).hash; \
	fi
	python3 scripts/eco_wires.py $(R11_DIR)/6_final.def $(R12_DIR)/6_final.def $(R12_DIR)/eco_r12_nets.txt \
	  > $(WORK)/reports/ihp-sg13g2/qtr/$(R12_VARIANT)/eco_r12_wires.txt
	@head -4 $(WORK)/reports/ihp-sg13g2/qtr/$(R12_VARIANT)/eco_r12_wires.txt

# ---------------------------------------------------------------------------
# Antennas under the stricter deck, outside CI
# ---------------------------------------------------------------------------
ANTENNA_GDS   ?= $(R11_DIR)/6_final.gds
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
.PHONY: campaign r12-campaign

# Every scenario of the testbench's campaign on the RTL, or on CAMPAIGN_NETLIST
campaign:
	python3 scripts/campaign.py --seeds $(CAMPAIGN_SEEDS) --design $(CAMPAIGN_DESIGN) \
	  $(if $(CAMPAIGN_NETLIST),--netlist $(CAMPAIGN_NETLIST) --out build/campaign_netlist,--out build/campaign)

# The campaign of release 1.2's patched testbench on its patched RTL
r12-campaign: r12-src
	python3 scripts/campaign.py --seeds $(CAMPAIGN_SEEDS) --design $(R12_SRC)/design.json --out build/r12/campaign

# ---------------------------------------------------------------------------
# Mutants of release 1.2's loss flag logic
# ---------------------------------------------------------------------------
# Each case of +test=lost_flag on the patched register file (must pass) and on
# release 1.1's (must fail), the saturated LOST_COUNT case included
.PHONY: r12-cases
r12-cases: r12-src
	python3 scripts/cases_r12.py --design $(R12_SRC)/design.json --out build/r12/cases --jobs 4

.PHONY: r12-mutants

r12-mutants: r12-src
	python3 scripts/mutants_r12.py --design $(R12_SRC)/design.json --out build/r12/mutants --jobs 8
