export DESIGN_NAME = rpr_fsu
export DESIGN_NICKNAME = rpr_fsu
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/rpr_fsu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Add buffer depth per ringlet. Empty keeps the RTL's default, and a value given to
# make (ADD_DEPTH=14) reaches the top module as a parameter.
ADD_DEPTH ?=
ifneq ($(ADD_DEPTH),)
export VERILOG_TOP_PARAMS = ADD_DEPTH $(ADD_DEPTH)
endif

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Flops map to the plain reset flop without QN, whose scan twin sg13g2_sdfrbpq_1 the
# scan stage swaps in. Clock gates stay the instantiated sg13g2_slgcp_1.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dllrq_1 sg13g2_dlhq_1

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners, slow for mapping and both for repair
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
