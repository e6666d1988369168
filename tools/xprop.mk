# Four-state simulator for the reset check

XPROP_SIM := poppy
XPROP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS := $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Run a bench on netlists from X, without timing: $(call xprop_run,top,files,log)
# Every register starts unknown, and the kit's specify blocks are left out.
xprop_run = $(XPROP_SIM) sim --top $(1) --timescale 1ns/1ps -nospecify --seed 1 \
	$(2) $(addprefix -v ,$(XPROP_MODELS)) > $(3) 2>&1

XPROP_VERSION = $(XPROP_SIM) --version
