# Simulator commands for the testbench

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TB_FILES := tb/bbfb_tb.sv
TB_BUILD := build/tb
TB_RUNS := "+test=workload" "+test=conflicts" "+test=harmonics" "+test=harmonic_write" "+test=lock" \
	"+test=resets" "+test=crossings" "+test=sweep" "+test=host" "+test=random +seed=1" \
	"+test=random +seed=2" "+test=random +seed=3" "+test=random +seed=4"
PERIOD_NS := 8.333

# Build the bench in Verilator
$(TB_BUILD)/verilator/Vbbfb_tb: $(TB_FILES) $(RTL_FILES)
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
		--top-module bbfb_tb -Mdir $(TB_BUILD)/verilator -o Vbbfb_tb \
		$(TB_FILES) $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS)) > $(TB_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(TB_BUILD)/verilator.log; false)

tb-build: $(TB_BUILD)/verilator/Vbbfb_tb

# Run every bench run in Verilator and time them
tb-verilator: $(TB_BUILD)/verilator/Vbbfb_tb
	@status=0; for run in $(TB_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/verilator/Vbbfb_tb $$run +period_ns=$(PERIOD_NS) > $(TB_BUILD)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -1); \
		printf '%-24s %6.2f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last"; \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(TB_BUILD)/$$name.log; then status=1; fi; \
	done; exit $$status

# Run bench runs in the four-state simulator, every run unless TB_POPPY_RUNS names some
TB_POPPY_RUNS ?= $(TB_RUNS)
tb-poppy:
	mkdir -p $(TB_BUILD)/poppy
	@status=0; for run in $(TB_POPPY_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		poppy sim --top bbfb_tb --timescale 1ns/1ps -DFUNCTIONAL --seed 1 \
			$(TB_FILES) $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS)) $$run +period_ns=$(PERIOD_NS) \
			> $(TB_BUILD)/poppy/$$name.log 2>&1; code=$$?; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^poppy:' $(TB_BUILD)/poppy/$$name.log | tail -1); \
		printf '%-24s %6.2f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last"; \
		if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(TB_BUILD)/poppy/$$name.log; then status=1; fi; \
	done; exit $$status

.PHONY: tb-build tb-verilator tb-poppy
