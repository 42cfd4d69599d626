# ==============================================================================
# Makefile : build flow of the Figbird-RCE block
# ==============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := place
.DELETE_ON_ERROR:

FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       := openroad -no_init -no_splash -exit
SIGNOFF_CONFIG := signoff/figbird_rce.toml

include flow/synth.mk
include flow/checks.mk
include flow/analysis.mk
include flow/views.mk

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

export PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7

VT_TAGS        := L R SL
MACROS         := fakeram_256x64 fakeram7_256x34 fakeram7_64x28
MACRO_LIBS     := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

cell_libs       = $(foreach vt,$(VT_TAGS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                      AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                      OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                      SEQ_$(vt)VT_$(1)_nldm_220123.lib))

export DESIGN          := figbird_rce
export THREADS         := 8
export ROUTE_THREADS   := 14
# Detailed-route passes of the route stage
export ROUTE_PASSES    := 20
export PLACE_SITE      := asap7sc7p5t
export TAP_CELL        := TAPCELL_ASAP7_75t_L
export TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS      := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS       := $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIBS       := $(call cell_libs,FF) $(MACRO_LIBS)
export TYPICAL_LIBS    := $(call cell_libs,TT) $(MACRO_LIBS)
export DONT_USE_CELLS  := $(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Floorplan, placement and routing
# ------------------------------------------------------------------------------

export NETLIST           := $(SYNTH_NETLIST)
export SDC_FILE          := flow/constraints/figbird_rce.sdc
export PNR_DIR           := build/pnr
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export CLOCK_MIN_LAYER   := M4
export QT_QPA_PLATFORM   := offscreen

PNR            := $(PNR_DIR)
LOGS           := $(PNR)/logs
SETTINGS       := $(foreach name,PLATFORM_DIR DESIGN THREADS PLACE_SITE TAP_CELL CELL_LEFS \
                      MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE_CELLS SDC_FILE \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER ROUTE_THREADS ROUTE_PASSES,$(name)=$($(name)))

FLOORPLAN_IN   := $(NETLIST) flow/scripts/floorplan.tcl flow/scripts/pdn.tcl \
                  flow/scripts/bumps.tcl $(wildcard flow/scripts/scan_swap.tcl)
GPLACE_IN      := $(PNR)/1_floorplan.odb flow/scripts/place.tcl flow/scripts/stage.tcl $(SDC_FILE) \
                  $(wildcard flow/scripts/scan_stitch.tcl)
PLACE_IN       := $(PNR)/2_gplace.odb flow/scripts/place.tcl flow/scripts/stage.tcl $(SDC_FILE)
IR_IN          := $(PNR)/3_place.odb flow/scripts/ir_estimate.tcl $(SDC_FILE)

# A stamp holds the hash of its stage's inputs and settings. It is rewritten
# only when the hash changes, so a stage reruns on new content, never on a
# date alone.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(SETTINGS)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: floorplan gplace place ir bumps FORCE

MODES          := func shift mbist

floorplan: $(PNR)/1_floorplan.odb
gplace:    $(PNR)/2_gplace.odb
place:     $(PNR)/3_place.odb $(foreach mode,$(MODES),$(PNR)/reports/3_place_$(mode).rpt) \
           $(PNR)/reports/3_place_congestion.rpt
ir:        $(PNR)/reports/ir.rpt

$(PNR)/floorplan.stamp: FORCE | synth
	$(call stamp,$(FLOORPLAN_IN))

$(PNR)/gplace.stamp: $(PNR)/1_floorplan.odb FORCE
	$(call stamp,$(GPLACE_IN))

$(PNR)/place.stamp: $(PNR)/2_gplace.odb FORCE
	$(call stamp,$(PLACE_IN))

$(PNR)/ir.stamp: $(PNR)/3_place.odb FORCE
	$(call stamp,$(IR_IN))

$(PNR)/1_floorplan.odb: $(PNR)/floorplan.stamp
	@mkdir -p $(LOGS) $(PNR)/reports
	$(OPENROAD) -log $(LOGS)/1_floorplan.log flow/scripts/floorplan.tcl

$(PNR)/2_gplace.odb: $(PNR)/gplace.stamp
	@mkdir -p $(LOGS) $(PNR)/reports
	PLACE_STEP=global $(OPENROAD) -log $(LOGS)/2_gplace.log flow/scripts/place.tcl

$(PNR)/3_place.odb: $(PNR)/place.stamp
	@mkdir -p $(LOGS) $(PNR)/reports
	PLACE_STEP=detail $(OPENROAD) -log $(LOGS)/3_place.log flow/scripts/place.tcl

$(PNR)/reports/3_place_%.rpt: $(PNR)/3_place.odb
	PLACE_STEP=report TIMING_MODE=$* $(OPENROAD) -log $(LOGS)/3_place_$*.log flow/scripts/place.tcl

$(PNR)/reports/3_place_congestion.rpt: $(PNR)/3_place.odb
	PLACE_STEP=congestion $(OPENROAD) -log $(LOGS)/3_place_congestion.log flow/scripts/place.tcl

$(PNR)/reports/ir.rpt: $(PNR)/ir.stamp
	@mkdir -p $(LOGS) $(PNR)/reports
	$(OPENROAD) -log $(LOGS)/ir_estimate.log flow/scripts/ir_estimate.tcl

# The power.sources lines for the sign-off configuration
bumps: $(PNR)/1_floorplan.odb
	@cat $(PNR)/bump_sources.toml

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

CTS_IN         := $(PNR)/3_place.odb flow/scripts/cts.tcl flow/scripts/scan_order.tcl flow/scripts/clock_balance.tcl \
                  flow/scripts/clock_trim.tcl \
                  flow/scripts/stage.tcl \
                  $(SDC_FILE)
GRT_IN         := $(PNR)/4_cts.odb flow/scripts/route.tcl flow/scripts/clock_split.tcl flow/scripts/stage.tcl \
                  $(SDC_FILE)
ROUTE_IN       := $(PNR)/5_1_grt.odb flow/scripts/route.tcl flow/scripts/stage.tcl
ECO_IN         := $(PNR)/5_route.odb flow/scripts/eco.tcl flow/scripts/stage.tcl $(SDC_FILE)
FINAL_IN       := $(PNR)/5_2_eco.odb flow/scripts/final.tcl flow/scripts/stage.tcl $(SDC_FILE)

.PHONY: cts grt route eco final gds

cts:   $(PNR)/4_cts.odb
grt:   $(PNR)/5_1_grt.odb
route: $(PNR)/5_route.odb
eco:   $(PNR)/5_2_eco.odb
final: $(PNR)/6_final.odb
gds:   $(PNR)/6_final.gds

$(PNR)/cts.stamp: $(PNR)/3_place.odb FORCE
	$(call stamp,$(CTS_IN))

$(PNR)/grt.stamp: $(PNR)/4_cts.odb FORCE
	$(call stamp,$(GRT_IN))

$(PNR)/route.stamp: $(PNR)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_IN))

$(PNR)/eco.stamp: $(PNR)/5_route.odb FORCE
	$(call stamp,$(ECO_IN))

$(PNR)/final.stamp: $(PNR)/5_2_eco.odb FORCE
	$(call stamp,$(FINAL_IN))

$(PNR)/4_cts.odb: $(PNR)/cts.stamp
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/scripts/cts.tcl
	CTS_STEP=shift $(OPENROAD) -log $(LOGS)/4_cts_shift.log flow/scripts/cts.tcl

$(PNR)/5_1_grt.odb: $(PNR)/grt.stamp
	ROUTE_STEP=split $(OPENROAD) -log $(LOGS)/5_0_split.log flow/scripts/route.tcl
	ROUTE_STEP=global $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/scripts/route.tcl

$(PNR)/5_route.odb: $(PNR)/route.stamp
	ROUTE_STEP=detail $(OPENROAD) -log $(LOGS)/5_route.log flow/scripts/route.tcl

$(PNR)/5_2_eco.odb: $(PNR)/eco.stamp
	@mkdir -p $(LOGS) $(PNR)/reports
	ECO_STEP=choose $(OPENROAD) -log $(LOGS)/5_2_eco_choose.log flow/scripts/eco.tcl
	ECO_STEP=apply $(OPENROAD) -log $(LOGS)/5_2_eco.log flow/scripts/eco.tcl

$(PNR)/6_final.odb: $(PNR)/final.stamp
	$(OPENROAD) -log $(LOGS)/6_final.log flow/scripts/final.tcl

# The technology file for the stream-out names the LEFs relative to the DEF.
# The SRAM abstracts have no layout in the kit, so their cells stay empty.
GDS_FILES      := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --reference-dir $(abspath $(PNR))

$(PNR)/6_final.gds: $(PNR)/6_final.odb $(PNR)/klayout.lyt
	@mkdir -p $(LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=$(DESIGN) -rd in_def=$(PNR)/6_final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$@ -rd tech_file=$(PNR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff

# Every check of the sign-off command, its figures written to
# runs/signoff.csv, then the project's own scripts, which run whatever the
# command's verdict. The command's status waits in a file,
# since a recipe line that calls $(MAKE) runs even under make -n.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --record; echo $$? > $(PNR)/signoff.status
	$(MAKE) --no-print-directory own-checks
	@exit $$(cat $(PNR)/signoff.status)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: model bench early check-floorplan check-cases ci-flow

model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff_bench

early: $(PNR)/2_gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/2_gplace.odb

check-floorplan: $(PNR)/2_gplace.odb
	CHECK_DB=$(PNR)/2_gplace.odb CHECK_CHAINS=$(PNR)/scan_chains.txt CHECK_SETTINGS=Makefile \
	    $(OPENROAD) tests/check_floorplan.tcl

# A bad input must fail its own item, which a crash of the check would not.
define refuse
	@CHECK_DB=$(1) CHECK_SETTINGS=$(2) $(OPENROAD) tests/check_floorplan.tcl > $(PNR)/reports/refused.txt 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  $(3):" $(PNR)/reports/refused.txt; then \
	    echo "refused as expected: $(1) with $(2) ($(3))"; \
	else \
	    cat $(PNR)/reports/refused.txt; echo "NOT refused: $(1) with $(2) ($(3))"; exit 1; \
	fi
endef

check-cases: $(PNR)/2_gplace.odb
	$(call refuse,$(PNR)/2_gplace.odb,tests/cases/floorplan_layers.mk,routing layers)
	$(call refuse,tests/cases/floorplan_rotated.def,Makefile,macro orientation)
	$(call refuse,tests/cases/floorplan_rotated.def,Makefile,pins wr_\*)

ci-flow: gplace early check-floorplan check-cases
