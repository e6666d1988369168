# Kit paths

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Standard cells
# The platform's technology LEF holds the via rules that the power grid uses.
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_CELL_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_CELL_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM views: $(call kit_sram_lef,NAME) and the like
kit_sram_lef = $(KIT)/sg13g2_sram/lef/$(1).lef
kit_sram_gds = $(KIT)/sg13g2_sram/gds/$(1).gds
kit_sram_slow = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
kit_sram_fast = $(KIT)/sg13g2_sram/lib/$(1)_fast_1p32V_m55C.lib
kit_sram_typ = $(KIT)/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib

# Cells that synthesis must not choose
# The platform's list, less the clock gate sg13g2_slgcp_1 that the clock gate wrapper instantiates.
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Cells that wrappers instantiate, freed from synthesis's default bar
KIT_FREE := sg13g2_slgcp_1
