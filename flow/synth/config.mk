# ==============================================================================
# config.mk : synthesis settings for the ORFS flow
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME            = figbird_rce
export PLATFORM               = asap7

export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE               = $(PROJECT_ROOT)/flow/constraints/figbird_rce.sdc
export SYNTH_HDL_FRONTEND     = slang

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow carry
# chains on this kit. Both are left out, so ABC's speed script maps every cone
# against the core period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

export SYNTH_HIERARCHICAL     = 0
