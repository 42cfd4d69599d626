# ==============================================================================
# checks.mk : project checks of the final netlist and layout
# ==============================================================================

# Each check judges what is on disk and builds nothing. NETLIST names the
# synthesized netlist for the flow, so these checks take it only when it is
# given on the command line, and the final netlist otherwise.
CHECKS         := build/checks
CHECK_NETLIST   = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(PNR)/6_final.v)
DB             ?= $(PNR)/6_final.odb
SPEF           ?= $(basename $(DB)).spef
SCAN_CHAINS    ?= $(PNR)/scan_chains.txt
XPROP_OPTIONS  ?=

.PHONY: check-scan check-xprop check-cells check-clocks check-routed own-checks check-cases-own

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-scan:
	@mkdir -p $(CHECKS)
	NETLIST=$(CHECK_NETLIST) CHAINS=$(SCAN_CHAINS) CHECK_WORK=$(CHECKS)/scan \
	    tclsh tests/check_scan.tcl

check-xprop:
	@mkdir -p $(CHECKS)
	NETLIST=$(CHECK_NETLIST) XPROP_OPTIONS="$(XPROP_OPTIONS)" CHECK_WORK=$(CHECKS)/xprop \
	    tclsh tests/check_xprop.tcl

check-cells:
	CHECK_DB=$(DB) $(OPENROAD) tests/check_cells.tcl

# One run a corner, so each reads only its own libraries
check-clocks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in slow fast; do \
	    CHECK_DB=$(DB) CHECK_SPEF=$(SPEF) CHECK_CORNER=$$corner $(OPENROAD) tests/check_clocks.tcl \
	        | tee $(CHECKS)/clocks_$$corner.txt || status=1; \
	done; \
	exit $$status

check-routed:
	CHECK_DB=$(DB) CHECK_SETTINGS=Makefile $(OPENROAD) tests/check_routed.tcl

# Every check on the final data, each run even when one before it fails
own-checks:
	@failed=""; \
	for check in check-scan check-xprop check-cells check-clocks check-routed; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

CASES          := $(CHECKS)/cases

# A bad input must fail each of its own items, which a crash of the check
# would not. Arguments: case name, command, items.
define refuse_own
	@$(2) > $(CASES)/$(1).txt 2>&1; \
	status=$$?; \
	missing=""; \
	for item in $(3); do \
	    grep -q "^FAIL  $$item:" $(CASES)/$(1).txt || missing="$$missing '$$item'"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	    echo 'refused as expected: $(1) ($(strip $(subst ",,$(3))))'; \
	else \
	    cat $(CASES)/$(1).txt; echo "NOT refused: $(1), missing$$missing"; exit 1; \
	fi
endef

check-cases-own:
	@mkdir -p $(CASES)
	sed -f tests/cases/scan_enable_tied.sed $(CHECK_NETLIST) > $(CASES)/scan_enable_tied.v
	$(call refuse_own,scan_enable_tied,NETLIST=$(CASES)/scan_enable_tied.v CHAINS=$(SCAN_CHAINS) \
	    CHECK_WORK=$(CASES)/scan tclsh tests/check_scan.tcl,"chain [0-9]* shift")
	sed -f tests/cases/xprop_reset_cut.sed $(CHECK_NETLIST) > $(CASES)/xprop_reset_cut.v
	$(call refuse_own,xprop_reset_cut,NETLIST=$(CASES)/xprop_reset_cut.v CHECK_WORK=$(CASES)/xprop \
	    tclsh tests/check_xprop.tcl,wr_tready cpl_valid lnk_valid)
	CASE_DB=$(DB) CASE_OUT=$(CASES)/cells_slvt.odb $(OPENROAD) tests/cases/cells_slvt.tcl
	$(call refuse_own,cells_slvt,CHECK_DB=$(CASES)/cells_slvt.odb $(OPENROAD) tests/check_cells.tcl,"SLVT share")
	$(call refuse_own,clocks_slew,SDC_FILE=tests/cases/clocks_slew.sdc CHECK_DB=$(DB) CHECK_SPEF=$(SPEF) \
	    CHECK_CORNER=slow $(OPENROAD) tests/check_clocks.tcl,"clk slew SS" "apb_clk slew SS")
	CASE_DB=$(DB) CASE_OUT=$(CASES)/routed_m8.odb $(OPENROAD) tests/cases/routed_m8.tcl
	$(call refuse_own,routed_m8,CHECK_DB=$(CASES)/routed_m8.odb CHECK_SETTINGS=Makefile \
	    $(OPENROAD) tests/check_routed.tcl,"signal layers" "M1 at pins" "macro orientation" "journal bank 0")
