# ==============================================================================
# analysis.mk : timing correlation and gated clk tree tables
# ==============================================================================

ANALYSIS_DIR     ?= build/analysis
ANALYSIS_THREADS ?= 4

.PHONY: correlation

# The stage databases are not prerequisites, because the analysis must never
# start a stage build. The script stops on a missing one.
correlation:
	PNR_DIR=$(PNR) THREADS=$(ANALYSIS_THREADS) flow/analysis/correlate.sh $(ANALYSIS_DIR)
