# Decap probe settings

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME = decap_case
export DESIGN_NICKNAME = decap_case
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(CASE_DIR)/decap_case.v
export SDC_FILE = $(CASE_DIR)/decap_case.sdc

# Table SRAM, the fill table's own kind
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LOAD_ADDITIONAL_FILES = 0

# Outline
# A band of 56 rows ends at the SRAM's west edge and four rows run under it.
# Row cutting ends them 2.4 um west of the SRAM and one row below it. The
# core stands 20 um inside the die for the ring.
export DIE_AREA = 0 0 995.52 249.48
export CORE_AREA = 20.16 18.9 975.36 230.58
export MACRO_PLACEMENT_TCL = $(CASE_DIR)/macro.tcl
export MACRO_PLACE_HALO = 0 0

# Run
export NUM_CORES ?= 3
export SKIP_REPORT_METRICS = 1

# Filler cells by variant
# after, after4: the kit platform's own list, or its decap_4 alone, after detailed routing
# before, before4: the same lists ahead of detailed routing, fill cells after it
# fill: fill cells alone, as both levels of the design use
DECAP_VARIANT ?= fill
DECAP_LIST_after = sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8
DECAP_LIST_after4 = sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4
DECAP_LIST_before = $(DECAP_LIST_after)
DECAP_LIST_before4 = $(DECAP_LIST_after4)
PLAIN_FILL = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ifneq ($(filter after after4,$(DECAP_VARIANT)),)
export FILL_CELLS = $(DECAP_LIST_$(DECAP_VARIANT))
else ifneq ($(filter before before4,$(DECAP_VARIANT)),)
export DECAP_CELLS = $(DECAP_LIST_$(DECAP_VARIANT))
export PRE_DETAIL_ROUTE_TCL = $(CASE_DIR)/decap_before_route.tcl
export FILL_CELLS = $(PLAIN_FILL)
else ifeq ($(DECAP_VARIANT),fill)
export FILL_CELLS = $(PLAIN_FILL)
else
$(error DECAP_VARIANT must be fill, after, after4, before or before4)
endif
