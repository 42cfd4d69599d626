# ==============================================================================
# analysis.mk : timing correlation, cell density, clock-pin slew and nets
#               across a window
# ==============================================================================

ANALYSIS_DIR     ?= build/analysis
ANALYSIS_THREADS ?= 4

.PHONY: correlation

# The stage databases are not prerequisites, because the analysis must never
# start a stage build. The script stops on a missing one.
correlation:
	PNR_DIR=$(PNR) THREADS=$(ANALYSIS_THREADS) flow/analysis/correlate.sh $(ANALYSIS_DIR)

# Cell density around the corner above the south journal row and table, or
# any window: make density DENSITY_WINDOW="x0 y0 x1 y1"
DENSITY_DB     ?= $(PNR)/3_place.odb
DENSITY_WINDOW ?= 120 44 200 90
DENSITY_BIN    ?= 2 2.16

.PHONY: density

density:
	DENSITY_DB=$(DENSITY_DB) DENSITY_WINDOW="$(DENSITY_WINDOW)" DENSITY_BIN="$(DENSITY_BIN)" \
	    $(OPENROAD) flow/analysis/density.tcl

# Clock-pin slew at TT by driving net: make clock-slew CLOCK_SLEW_DB=...
# CLOCK_SLEW_WIRES=placement|global_routing|SPEF file
CLOCK_SLEW_DB    ?= $(PNR)/4_cts.odb
CLOCK_SLEW_WIRES ?= placement
CLOCK_SLEW_LIMIT ?= 60

.PHONY: clock-slew window-nets

clock-slew:
	CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) CLOCK_SLEW_WIRES=$(CLOCK_SLEW_WIRES) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    THREADS=$(ANALYSIS_THREADS) $(OPENROAD) flow/analysis/clock_slew.tcl

# Nets whose route guides cross a window, by layer and driver cell:
# make window-nets WINDOW="x0 y0 x1 y1"
WINDOW_DB        ?= $(PNR)/5_1_grt.odb
WINDOW           ?= 176 30 178 45

window-nets:
	WINDOW_DB=$(WINDOW_DB) WINDOW="$(WINDOW)" $(OPENROAD) flow/analysis/window_nets.tcl
