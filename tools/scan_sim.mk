# Scan shift simulation commands

# Four-state simulator with the kit's cell and SRAM models
# Timing paths and checks are off (-nospecify), so the netlist shifts in zero delay.
SCAN_SIM_EXE := poppy
SCAN_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SIM_MODELS := $(SCAN_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SCAN_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Run a bench: $(call scan_sim_run,top,files,log)
# The simulator exits 1 on $error, and the bench's last line must be SHIFT PASS.
scan_sim_run = $(SCAN_SIM_EXE) sim --top $(1) --timescale 1ns/1ps -nospecify --seed 1 \
	$(2) $(addprefix -v ,$(SCAN_SIM_MODELS)) > $(3) 2>&1; status=$$?; \
	grep -E '^shift: chain|SHIFT|ERROR|error' $(3); \
	[ $$status -eq 0 ] && tail -1 $(3) | grep -qx 'SHIFT PASS'
