# Equivalence of a block's placed netlist with its RTL
#
# Each block's make include sets, beside its synthesis inputs:
#   BLOCK_equiv_clocks, BLOCK_equiv_constants (name: value, ...), BLOCK_equiv_removed_ports
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
# Only its exit code 0 passes.

EQUIV_BUDGET_S ?= 1200
EQUIV_JOB := $(ROOT)/tools/equiv_job.yaml
EQUIV_PORTS := $(ROOT)/tools/remove_ports.py
equiv_dir = $(realpath $(BUILD))/$(1)/equiv
equiv_quote = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
comma := ,

$(BUILD)/%/equiv.pass: $(BUILD)/%/place.v $(BUILD)/%/synth/netlist.v $(EQUIV_JOB) $(EQUIV_PORTS) $$($$*_rtl)
	@echo "== $*: equivalence of the placed netlist with the RTL"
	rm -rf $(call equiv_dir,$*) $@
	mkdir -p $(call equiv_dir,$*)/ref $(call equiv_dir,$*)/net $(call equiv_dir,$*)/lib
	cp -r $(BUILD)/$*/synth/stages $(call equiv_dir,$*)/stages
	cp $($*_synth_libs) $(call equiv_dir,$*)/lib/
	@echo "equivalence: writing the reference"
	$(SYNTH_EXE) ref --top $($*_synth_top) $(foreach f,$($*_synth_libs),--lib $(f)) \
	  $(foreach f,$($*_blackboxes),--blackbox $(f)) $(foreach f,$($*_equiv_removed_ports),--remove-port $(f)) \
	  --findings $(call equiv_dir,$*)/ref/findings.txt -o $(call equiv_dir,$*)/ref/ref.v $($*_rtl) \
	  > $(call equiv_dir,$*)/ref.log 2>&1 || (tail -20 $(call equiv_dir,$*)/ref.log; exit 1)
	@echo "equivalence: copying the netlist without the scan outputs"
	python3 $(EQUIV_PORTS) $(BUILD)/$*/place.v $(call equiv_dir,$*)/net/netlist.v $($*_equiv_removed_ports)
	sed -e "s|@TOP@|$($*_synth_top)|" \
	  -e "s|@LIBS@|$(call equiv_quote,$(addprefix lib/,$(notdir $($*_synth_libs))))|" \
	  -e "s|@CLOCKS@|$(call equiv_quote,$($*_equiv_clocks))|" \
	  -e "s|@CONSTANTS@|$($*_equiv_constants)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_JOB) > $(call equiv_dir,$*)/job.yaml
	@echo "equivalence: running the checker, at most $(EQUIV_BUDGET_S) s"
	cd $(call equiv_dir,$*) && $(call equiv_run,job.yaml) > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence: exit $$status"; test $$status -eq 0
	touch $@
