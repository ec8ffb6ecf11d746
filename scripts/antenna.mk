# Strict antenna check of the top

ANTENNA := $(BUILD)/antenna
ANTENNA_CASES := $(ANTENNA)/selftest/cases
# Fraction of each limit from which a reporting-only copy of the deck lists gates (empty for none)
ANTENNA_SURVEY ?= 0.5
ANTENNA_SELFTEST_THREADS := 2
ANTENNA_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef)) $(SLICE_VIEWS)

.PHONY: antenna-strict antenna-strict-selftest

# The layout is read as it stands, without a prerequisite, so that the target never starts a
# rebuild of the top. The script fails on a missing layout.
antenna-strict:
	scripts/antenna_strict.sh --gds $(TOP_FLOW)/results/6_final.gds --top swc_top --out $(ANTENNA) \
		--threads $(THREADS) $(if $(ANTENNA_SURVEY),--survey $(ANTENNA_SURVEY)) -- \
		--def $(TOP_FLOW)/results/6_final.def $(foreach lef,$(ANTENNA_LEFS),--lef $(lef)) \
		--block swc_slice=$(SLICE_FLOW)/results/6_final.def \
		--cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Self-test on generated cases: each must give its exit status and show its finding.
# $(call antenna_expect,NAME,STATUS,PATTERN,COMMAND)
define antenna_expect
@echo "antenna-strict-selftest: $(1), expecting exit $(2)"
@$(4) > $(ANTENNA)/selftest/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -E '$(3)' $(ANTENNA)/selftest/$(1).out; then \
		cat $(ANTENNA)/selftest/$(1).out; \
		echo "antenna-strict-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; \
	fi
@grep -E 'ratio +limit|^antenna-strict: +[0-9]+\.[0-9]+ |PASS|FAIL|reporting only' $(ANTENNA)/selftest/$(1).out | sed 's/^/    /'
endef

# $(call antenna_case,NAME,LAYOUT,OPTIONS)
antenna_case = scripts/antenna_strict.sh --gds $(ANTENNA_CASES)/$(2).gds --top antenna_cases \
	--out $(ANTENNA)/selftest/$(1) --threads $(ANTENNA_SELFTEST_THREADS) $(3) -- \
	--def $(ANTENNA_CASES)/antenna_cases.def --lef $(ANTENNA_CASES)/cases.lef \
	--block case_block=$(ANTENNA_CASES)/case_block.def --cells $(ANTENNA_CASES)/$(2).gds

antenna-strict-selftest:
	@rm -rf $(ANTENNA)/selftest
	@python3 tests/cases/antenna/generate.py $(ANTENNA_CASES)

# Copy the kit's deck with the line that the sed must find changed, as a new kit release might
	@mkdir -p $(ANTENNA)/selftest/changed_kit
	@sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
		$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc > $(ANTENNA)/selftest/changed_kit/antenna.drc

	$(call antenna_expect,good,0,PASS: .* 1 tolerated,$(call antenna_case,good,good,--survey 0.5))
	$(call antenna_expect,good_listing,0,150.72 .*u_below/A \(case_gate\) net below_wire,cat $(ANTENNA)/selftest/good.out)
	$(call antenna_expect,late_diode,1,300.72 .*top net block_wire,$(call antenna_case,late_diode,bad,))
	$(call antenna_expect,changed_kit,1,does not hold .put..has_diode.,$(call antenna_case,changed_kit,good,--deck-dir $(ANTENNA)/selftest/changed_kit))
	$(call antenna_expect,wrong_top,1,klayout stopped,scripts/antenna_strict.sh --gds $(ANTENNA_CASES)/good.gds \
		--top no_such_cell --out $(ANTENNA)/selftest/wrong_top --threads 1)
	@head -c 3000 $(ANTENNA)/selftest/good/strict.lyrdb > $(ANTENNA)/selftest/cut.lyrdb
	$(call antenna_expect,cut_report,1,FAIL: cannot read,python3 scripts/antenna_strict_report.py \
		$(ANTENNA)/selftest/cut.lyrdb --top antenna_cases)
	@grep -v 'Ant.i' $(ANTENNA)/selftest/good/strict.lyrdb > $(ANTENNA)/selftest/unfinished.lyrdb
	$(call antenna_expect,unfinished_report,1,lacks the rules Ant.i,python3 scripts/antenna_strict_report.py \
		$(ANTENNA)/selftest/unfinished.lyrdb --top antenna_cases)
	@echo "antenna-strict-selftest: every case gave its expected result"
