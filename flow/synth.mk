# ==============================================================================
# synth.mk : synthesis rules of the top Makefile
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow

SYNTH_DIR      := build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/figbird_rce.v
SYNTH_SDC      := $(SYNTH_DIR)/figbird_rce.sdc
SYNTH_STAMP    := $(SYNTH_DIR)/synth.stamp
SYNTH_WORK     := $(SYNTH_DIR)/orfs
SYNTH_RESULTS  := $(SYNTH_WORK)/results/asap7/figbird_rce/base

# The platform overwrites DONT_USE_CELLS, so the whole list goes on ORFS's
# command line. DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The stamp holds a hash of every input's content and of the settings above.
# The constraints do not change the netlist (config.mk gives ABC its period),
# so a new SDC is only copied.
SYNTH_INPUTS   := $(sort $(wildcard rtl/*.sv)) flow/synth/config.mk flow/synth.mk
SYNTH_HASH     := $(shell { cat $(SYNTH_INPUTS); echo '$(SYNTH_DONT_USE)'; } | sha256sum | cut -d' ' -f1)

.PHONY: synth do-synth

synth:
	@if [ -f $(SYNTH_NETLIST) ] && [ "$$(cat $(SYNTH_STAMP) 2>/dev/null)" = "$(SYNTH_HASH)" ]; then \
	    echo "synth: inputs unchanged, keeping $(SYNTH_NETLIST)"; \
	else \
	    $(MAKE) --no-print-directory do-synth; \
	fi
	@cmp -s flow/constraints/figbird_rce.sdc $(SYNTH_SDC) || cp flow/constraints/figbird_rce.sdc $(SYNTH_SDC)

# ORFS runs in a clean environment, so nothing that this Makefile exports can
# reach its variables.
do-synth:
	rm -rf $(SYNTH_WORK) $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	env -i PATH="$$PATH" HOME="$$HOME" PYTHON_EXE="$${PYTHON_EXE:-python3}" \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk \
	    WORK_HOME=$(CURDIR)/$(SYNTH_WORK) \
	    DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    NUM_CORES=8 \
	    $(CURDIR)/$(SYNTH_RESULTS)/1_2_yosys.v
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST).new
	mv $(SYNTH_NETLIST).new $(SYNTH_NETLIST)
	cp $(SYNTH_WORK)/reports/asap7/figbird_rce/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	echo '$(SYNTH_HASH)' > $(SYNTH_STAMP)
	@grep -E "Chip area|cells$$" $(SYNTH_DIR)/synth_stat.txt | tail -2
