# ==============================================================================
# analysis.mk : timing correlation, gated clk tree tables and cell density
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
