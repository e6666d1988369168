# Decap design-rule probe

DECAP_CASE := $(ROOT)/tests/cases/decap
DECAP_BUILD := $(BUILD)/checks/decap
DECAP_THREADS := 3
DECAP_VARIANTS := fill after after4 before before4

# Variants that must be clean: fill cells alone, and decaps placed ahead of detailed routing
DECAP_CLEAN := fill before before4

# Decap cells that each variant must hold in every position
DECAP_EXPECT_after := sg13g2_decap_4 sg13g2_decap_8
DECAP_EXPECT_after4 := sg13g2_decap_4
DECAP_EXPECT_before := $(DECAP_EXPECT_after)
DECAP_EXPECT_before4 := $(DECAP_EXPECT_after4)

DECAP_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DECAP_LEFS := $(KIT_CELL_LEF) $(call kit_sram_lef,RM_IHPSG13_1P_512x64_c2_bm_bist)
decap_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(DECAP_CASE)/config.mk WORK_HOME=$(DECAP_BUILD)/$(1) \
  DECAP_VARIANT=$(1) NUM_CORES=$(DECAP_THREADS)
decap_results = $(DECAP_BUILD)/$(1)/results/ihp-sg13g2/decap_case/base

# Lay out one variant and stream it
decap-layout-%:
	@echo "== decap probe: $*: layout"
	rm -rf $(DECAP_BUILD)/$*
	mkdir -p $(call decap_results,$*)
	cp $(DECAP_CASE)/decap_case.v $(call decap_results,$*)/1_2_yosys.v
	cp $(DECAP_CASE)/decap_case.sdc $(call decap_results,$*)/1_2_yosys.sdc
	$(call decap_flow,$*) do-1_synth do-floorplan do-place do-cts do-route do-finish do-gds \
	  > $(DECAP_BUILD)/$*/flow.log 2>&1 || (tail -20 $(DECAP_BUILD)/$*/flow.log; exit 1)
	@grep -h "decap probe" $(DECAP_BUILD)/$*/flow.log || true
	@grep "Number of violations" $(DECAP_BUILD)/$*/flow.log | tail -1

# Run the kit's main deck as sign-off does with extra_rules = false and no density
decap-deck-%: decap-layout-%
	@echo "== decap probe: $*: kit deck"
	rm -rf $(DECAP_BUILD)/$*/drc
	mkdir -p $(DECAP_BUILD)/$*/drc
	-python3 $(DECAP_DECK) --path=$(call decap_results,$*)/6_final.gds --topcell=decap_case \
	  --run_dir=$(DECAP_BUILD)/$*/drc --mp=$(DECAP_THREADS) --disable_extra_rules --no_density \
	  > $(DECAP_BUILD)/$*/drc/deck.log 2>&1
	@grep -q "Total DRC Run time" $(DECAP_BUILD)/$*/drc/deck.log || (echo "decap probe: $*: the deck did not finish"; \
	  tail -20 $(DECAP_BUILD)/$*/drc/deck.log; rm -f $(DECAP_BUILD)/$*/drc/*.lyrdb)

# Count the markers of one variant; a failure is kept for the summary
decap-count-%: decap-deck-%
	@echo "== decap probe: $*: markers"
	@rm -f $(DECAP_BUILD)/$*/failed
	@python3 $(DECAP_CASE)/drc_count.py --variant $* --report $(DECAP_BUILD)/$*/drc/6_final_decap_case_full.lyrdb \
	  --def $(call decap_results,$*)/6_final.def --lef $(DECAP_LEFS) --summary $(DECAP_BUILD)/summary.txt \
	  $(if $(filter $*,$(DECAP_CLEAN)),--clean) --decaps $(DECAP_EXPECT_$*) \
	  > $(DECAP_BUILD)/$*/count.log 2>&1 || touch $(DECAP_BUILD)/$*/failed
	@cat $(DECAP_BUILD)/$*/count.log

# Build the three variants one after another and judge them
decap-start:
	@mkdir -p $(DECAP_BUILD)
	@rm -f $(DECAP_BUILD)/summary.txt

decap-layout-fill: | decap-start
decap-layout-after: | decap-count-fill
decap-layout-after4: | decap-count-after
decap-layout-before: | decap-count-after4
decap-layout-before4: | decap-count-before
decap-drc: $(addprefix decap-count-,$(DECAP_VARIANTS))
	@echo "== decap probe: markers by variant, rule and cells"
	@cat $(DECAP_BUILD)/summary.txt
	@failed=""; for variant in $(DECAP_VARIANTS); do \
	  if [ -e $(DECAP_BUILD)/$$variant/failed ]; then failed="$$failed $$variant"; fi; done; \
	  if [ -n "$$failed" ]; then echo "decap probe: FAIL:$$failed"; exit 1; fi; \
	  echo "decap probe: PASS: $(DECAP_CLEAN) clean"

# Show that the count fails on a missing, a broken and a marked report
decap-drc-selftest:
	@mkdir -p $(DECAP_BUILD)/selftest
	@test -e $(DECAP_BUILD)/fill/drc/6_final_decap_case_full.lyrdb || (echo "decap probe: run decap-drc first"; exit 1)
	sed '/<\/items>/e cat $(DECAP_CASE)/m1b_marker.xml' $(DECAP_BUILD)/fill/drc/6_final_decap_case_full.lyrdb \
	  > $(DECAP_BUILD)/selftest/marked.lyrdb
	@for report in $(DECAP_BUILD)/selftest/missing.lyrdb $(DECAP_CASE)/bad_report.lyrdb $(DECAP_BUILD)/selftest/marked.lyrdb; do \
	  if python3 $(DECAP_CASE)/drc_count.py --variant selftest --report $$report --clean \
	    --def $(call decap_results,fill)/6_final.def --lef $(DECAP_LEFS); \
	  then echo "decap probe: selftest: $$report passed"; exit 1; \
	  else echo "decap probe: selftest: $$report fails as it must"; fi; done

BLOCK_TARGETS += decap-drc decap-drc-selftest
.PHONY: decap-start decap-drc decap-drc-selftest
