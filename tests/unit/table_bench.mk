# Fill table unit bench

TABLE_BENCH_DIR := $(BUILD)/unit/table
TABLE_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TABLE_BENCH_MODELS := $(TABLE_BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TABLE_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TABLE_BENCH_SOURCE := $(ROOT)/tests/unit/table_tb.sv
TABLE_BENCH_RTL := $(ROOT)/rtl/bbfb_table.sv $(ROOT)/rtl/bbfb_table_ram.sv
TABLE_BENCH_SEED ?= 1

# Faults planted in a copy of the fill table, one per selftest build
TABLE_BENCH_FAULTS := east_row_select host_half strobe_order bank_check reset_issue read_done_early \
	cfg_reset_done west_row_copy
TABLE_BENCH_FAULT_east_row_select := s/east_row_bank_q ? output_q\[3\] : output_q\[2\]/east_row_bank_q ? output_q[2] : output_q[3]/
TABLE_BENCH_FAULT_host_half := s/host_half_word\[bank\] = bus_half_q\[bank\] ?/host_half_word[bank] = ~bus_half_q[bank] ?/
TABLE_BENCH_FAULT_strobe_order := s/{8{bus_strb_q\[3\]}}, {8{bus_strb_q\[2\]}}/{8{bus_strb_q[2]}}, {8{bus_strb_q[3]}}/
TABLE_BENCH_FAULT_bank_check := s/(read_next_bank != host_row\[1:0\])/(read_row[1:0] != host_row[1:0])/
TABLE_BENCH_FAULT_reset_issue := s/assign bank_free = ~read_next_all &/assign bank_free =/
TABLE_BENCH_FAULT_read_done_early := s/| read_wait2_q;/| read_wait1_q;/
TABLE_BENCH_FAULT_cfg_reset_done := /read_wait1_q <= 1.b0;/,/host_rdata <= 32.d0;/d
TABLE_BENCH_FAULT_west_row_copy := s/west_row_bank_q <= row_select_next\[0\];/west_row_bank_q <= row_select[0];/

# Build the bench in folder $(1) against the fill table source $(2), with extra options $(3)
TABLE_BENCH_VERILATE = mkdir -p $(1) && verilator --binary --timing -j 2 --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL $(3) \
	--top-module table_tb -Mdir $(1)/verilator -o Vtable_tb \
	$(TABLE_BENCH_SOURCE) $(2) $(ROOT)/rtl/bbfb_table_ram.sv $(addprefix -v ,$(TABLE_BENCH_MODELS)) \
	> $(1)/verilator.log 2>&1

# Run the bench in folder $(1) and keep its last line in the shell variable last
# The simulator's own lines after a finish or a fatal error are left out.
TABLE_BENCH_RUN = timeout 120 $(1)/verilator/Vtable_tb +seed=$(TABLE_BENCH_SEED) > $(1)/run.log 2>&1; \
	code=$$?; last=$$(grep -v -e '^- ' -e '^%' -e '^\[[0-9]*\] %' -e '^Aborting' $(1)/run.log | tail -1)

$(TABLE_BENCH_DIR)/good/verilator/Vtable_tb: $(TABLE_BENCH_SOURCE) $(TABLE_BENCH_RTL)
	@echo "table bench: build in $(TABLE_BENCH_DIR)/good"
	@$(call TABLE_BENCH_VERILATE,$(TABLE_BENCH_DIR)/good,$(ROOT)/rtl/bbfb_table.sv) \
		|| (tail -40 $(TABLE_BENCH_DIR)/good/verilator.log; false)

# Run the bench on the fill table
table-bench: $(TABLE_BENCH_DIR)/good/verilator/Vtable_tb
	@start=$$(date +%s.%N); \
	$(call TABLE_BENCH_RUN,$(TABLE_BENCH_DIR)/good); \
	end=$$(date +%s.%N); \
	grep -v -e '^- ' $(TABLE_BENCH_DIR)/good/run.log; \
	printf 'table bench: seed %s, %.2f s, exit %s\n' $(TABLE_BENCH_SEED) $$(echo "$$end - $$start" | bc) $$code; \
	[ $$code -eq 0 ] && [ "$$last" = "TABLE BENCH PASS" ]

# Check that the bench fails on each planted fault
# The faulty copies are compiled without optimization and link the simulator
# runtime objects of the good build, which take most of a build's time.
TABLE_BENCH_RUNTIME := $(addprefix $(TABLE_BENCH_DIR)/good/verilator/,verilated.o verilated_timing.o verilated_threads.o)
TABLE_BENCH_QUICK := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 VM_GLOBAL_FAST= VM_GLOBAL_SLOW=" \
	-LDFLAGS "$(TABLE_BENCH_RUNTIME)"

table-bench-selftest: $(TABLE_BENCH_DIR)/good/verilator/Vtable_tb
	@status=0; \
	$(foreach fault,$(TABLE_BENCH_FAULTS), \
		dir=$(TABLE_BENCH_DIR)/fault_$(fault); \
		echo "fault $(fault): build and run in $$dir"; \
		mkdir -p $$dir; \
		sed -e '$(TABLE_BENCH_FAULT_$(fault))' $(ROOT)/rtl/bbfb_table.sv > $$dir/bbfb_table.sv; \
		if cmp -s $(ROOT)/rtl/bbfb_table.sv $$dir/bbfb_table.sv; then \
			echo "fault $(fault): the edit matched nothing"; status=1; \
		elif ! ($(call TABLE_BENCH_VERILATE,$$dir,$$dir/bbfb_table.sv,$(TABLE_BENCH_QUICK))); then \
			echo "fault $(fault): build failed, see $$dir/verilator.log"; status=1; \
		else \
			$(call TABLE_BENCH_RUN,$$dir); \
			first=$$(grep -m 1 '^FAIL' $$dir/run.log); \
			checks=$$(grep -m 1 '^failures by check' $$dir/run.log); \
			if echo "$$last" | grep -q '^TABLE BENCH FAIL [0-9]*$$'; then \
				echo "fault $(fault): caught, $$last, first $$first"; \
				echo "fault $(fault): $$checks"; \
			else \
				echo "fault $(fault): not caught, exit $$code, last line $$last"; status=1; \
			fi; \
		fi; \
	) \
	if [ $$status -eq 0 ]; then echo "TABLE BENCH SELFTEST PASS"; else echo "TABLE BENCH SELFTEST FAIL"; fi; \
	exit $$status

.PHONY: table-bench table-bench-selftest
