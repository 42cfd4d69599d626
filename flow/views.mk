# ==============================================================================
# views.mk : hand-off views, IR map and pin order of the block
# ==============================================================================

PYTHON_EXE      ?= python3

VIEWS           := build/views
IR_MAP          := build/ir_map
SIGNOFF_RUN     := build/signoff/$(DESIGN)
VIEW_CORNERS    := SS FF
VIEW_THREADS    := 4

# The models against flat timing: setup, hold and the latest output within
# MODEL_MARGIN_PS. A Liberty arc has one delay for both bounds, so a model's
# earliest output is as late as its latest one, and is held only to
# MODEL_HOLD_MARGIN_PS, the spread measured on R21 (doc/integration.rst).
MODEL_MARGIN_PS      := 10.0
MODEL_HOLD_MARGIN_PS := 240.0

# The IR map names the sign-off run that it is drawn from (make ir-map IR_RUN=R21).
IR_RUN          ?= $(error name the sign-off run, for example make ir-map IR_RUN=R21)

PIN_ORDER      := $(foreach neighbour,passthrough write_path transport,$(VIEWS)/pin_order_$(neighbour).txt)
VIEW_FILES     := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/scan_chains.txt \
                  $(VIEWS)/$(DESIGN).lef \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
                  $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(PIN_ORDER)
MODEL_CHECKS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check/model_check_$(corner).rpt)
IR_FILES       := $(IR_MAP)/ir_VDD.png $(IR_MAP)/ir_VSS.png $(IR_MAP)/ir_map.txt

VIEW_RUN        = VIEWS_DIR=$(VIEWS) THREADS=$(VIEW_THREADS)

.PHONY: views pin-order ir-map

# One OpenROAD session at a time, since each holds the routed block
.NOTPARALLEL: views pin-order ir-map

views:     gds $(VIEW_FILES) $(MODEL_CHECKS)
pin-order: $(PIN_ORDER)
ir-map:    $(IR_FILES)

# ------------------------------------------------------------------------------
# Copies of the final layout
# ------------------------------------------------------------------------------

# The extraction rules hold one corner (DensityModel 0), so one SPEF serves
# both the slow and the fast corner, as in the final stage and in sign-off.
$(VIEWS)/$(DESIGN).gds: $(PNR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(PNR)/6_final.v $@

$(VIEWS)/$(DESIGN).spef: $(PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(PNR)/6_final.spef $@

$(VIEWS)/scan_chains.txt: $(PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(PNR)/scan_chains.txt $@

# ------------------------------------------------------------------------------
# Abstract, timing models and constraints
# ------------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).lef: $(PNR)/6_final.odb flow/scripts/views_abstract.tcl
	@mkdir -p $(VIEWS)/logs
	$(VIEW_RUN) $(OPENROAD) -log $(VIEWS)/logs/abstract.log flow/scripts/views_abstract.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(PNR)/6_final.odb flow/scripts/views_model.tcl flow/scripts/views_constraints.tcl \
                          $(SDC_FILE)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/model
	VIEWS_CORNER=$* $(VIEW_RUN) $(OPENROAD) -log $(VIEWS)/logs/model_$*.log flow/scripts/views_model.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(PNR)/6_final.odb flow/scripts/views_modes.tcl flow/scripts/views_constraints.tcl \
                          flow/scripts/stage.tcl $(SDC_FILE)
	@mkdir -p $(VIEWS)/logs
	VIEWS_MODE=$* $(VIEW_RUN) $(OPENROAD) -log $(VIEWS)/logs/mode_$*.log flow/scripts/views_modes.tcl

$(PIN_ORDER) &: $(PNR)/6_final.odb flow/scripts/pin_order.tcl
	@mkdir -p $(VIEWS)/logs
	$(VIEW_RUN) $(OPENROAD) -log $(VIEWS)/logs/pin_order.log flow/scripts/pin_order.tcl

# ------------------------------------------------------------------------------
# Models against flat timing
# ------------------------------------------------------------------------------

$(VIEWS)/check/model_check_%.rpt: $(VIEWS)/$(DESIGN)_%.lib $(PNR)/6_final.odb flow/scripts/views_check.tcl \
                                  $(SDC_FILE) flow/views.mk
	@mkdir -p $(VIEWS)/logs $(VIEWS)/check
	CHECK_SIDE=flat VIEWS_CORNER=$* $(VIEW_RUN) \
	    $(OPENROAD) -log $(VIEWS)/logs/check_flat_$*.log flow/scripts/views_check.tcl
	CHECK_SIDE=model VIEWS_CORNER=$* CHECK_MARGIN_PS=$(MODEL_MARGIN_PS) CHECK_HOLD_MARGIN_PS=$(MODEL_HOLD_MARGIN_PS) \
	    $(VIEW_RUN) \
	    sta -no_init -no_splash -exit flow/scripts/views_check.tcl 2>&1 | tee $(VIEWS)/logs/check_model_$*.log

# ------------------------------------------------------------------------------
# IR map
# ------------------------------------------------------------------------------

# Drawn from the sign-off run's own drop files, power and activity window, so
# make signoff must have run on this layout first.
$(IR_FILES) &: $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/ir/VDD.voltage.csv $(SIGNOFF_RUN)/ir/VSS.voltage.csv \
               $(SIGNOFF_RUN)/power/instances.tsv $(PNR)/6_final.def $(PNR)/bumps.txt \
               signoff/$(DESIGN).limits.toml flow/scripts/ir_map.py
	@mkdir -p $(IR_MAP)
	$(PYTHON_EXE) flow/scripts/ir_map.py --run $(SIGNOFF_RUN) --limits signoff/$(DESIGN).limits.toml \
	    --def $(PNR)/6_final.def --lefs $(MACRO_LEFS) --bumps $(PNR)/bumps.txt \
	    --run-name $(IR_RUN) --out $(IR_MAP)
