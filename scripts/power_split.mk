# Power split by unit and by class

.PHONY: power-split-slice power-split-top power-split-selftest

SIGNOFF_OUT ?= $(BUILD)/signoff
POWER_OUT := $(BUILD)/power
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TOLERANCE_PCT := 0.5
POWER_GROUP_FLOOR_MW := 0.1

power_split = python3 scripts/power_split.py --liberty $(POWER_LIBERTY) --tolerance $(POWER_TOLERANCE_PCT) \
	--floor $(POWER_GROUP_FLOOR_MW) $(1)

# A run folder given as POWER_RUN replaces the current one, and the top's slices are then taken
# from the swc_slice run beside it unless POWER_SLICE_RUN names another.
power_slice_run = $(or $(POWER_RUN),$(SIGNOFF_OUT)/swc_slice)
power_top_run = $(or $(POWER_RUN),$(SIGNOFF_OUT)/swc_top)
POWER_SLICE_RUN ?= $(dir $(patsubst %/,%,$(power_top_run)))swc_slice

power-split-slice:
	@mkdir -p $(POWER_OUT)
	@$(call power_split,$(power_slice_run) --csv $(POWER_OUT)/swc_slice.csv)

power-split-top:
	@mkdir -p $(POWER_OUT)
	@$(call power_split,$(power_top_run) --block swc_slice=$(POWER_SLICE_RUN) --csv $(POWER_OUT)/swc_top.csv)

# Hand-written runs, each bad one of which must fail with its own finding
POWER_CASES := tests/cases/power
POWER_SELFTEST := $(POWER_OUT)/selftest
power_good_slice := $(POWER_CASES)/good/swc_slice
power_good_top := $(POWER_CASES)/good/swc_top --block swc_slice=$(POWER_CASES)/good/swc_slice

# $(call power_expect,NAME,STATUS,PATTERN,ARGUMENTS)
define power_expect
@echo "power-split-selftest: $(1), expecting exit $(2)"
@$(call power_split,$(4)) > $(POWER_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -E '$(3)' $(POWER_SELFTEST)/$(1).out; then cat $(POWER_SELFTEST)/$(1).out; \
	echo "power-split-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; fi; \
	grep -m 1 -E '$(3)' $(POWER_SELFTEST)/$(1).out
endef

power-split-selftest:
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)
	$(call power_expect,good_slice,0,power-split: PASS,$(power_good_slice) --csv $(POWER_SELFTEST)/good_slice.csv)
	@grep -q -x 'group,u_write_buffer.gen_entry\*.word,4,.*' $(POWER_SELFTEST)/good_slice.csv || \
		{ echo "power-split-selftest: good_slice.csv has no row of the write buffer's words"; exit 1; }
	$(call power_expect,write_buffer_group,0,u_write_buffer\.gen_entry\*\.word +4 +0\.120,$(power_good_slice))
	$(call power_expect,clock_tree,0,clock tree buffers +3 +0\.162,$(power_good_slice))
	$(call power_expect,hold_unit,0,hold buffers +2 +0 +0\.006,$(power_good_slice))
	$(call power_expect,unnamed_gates,0,top level +3 +1 +0\.048,$(power_good_slice))
	$(call power_expect,good_top,0,power-split: PASS,$(power_good_top))
	$(call power_expect,slices,0,slices +2 +5\.886,$(power_good_top))
	$(call power_expect,trunk,0,clock tree buffers +2 +0\.032,$(power_good_top))
	$(call power_expect,no_block,1,FAIL cell swc_slice of u_slice0 is neither in the Liberty,$(POWER_CASES)/good/swc_top)
	$(call power_expect,sum_off,1,FAIL the table and the report disagree: 2\.9430 mW against 2\.9724 mW,$(POWER_CASES)/sum_off)
	$(call power_expect,unparsed,1,FAIL .*1 unparsed or repeated lines .line 5:,$(POWER_CASES)/unparsed)
	$(call power_expect,no_report,1,FAIL no report\.json in,$(POWER_CASES)/no_report)
	$(call power_expect,no_figure,1,FAIL .* gives no power_mw under checks\.power\.figures,$(POWER_CASES)/no_figure)
	$(call power_expect,no_table,1,FAIL no instance table at,$(POWER_CASES)/no_table)
	$(call power_expect,note_off,1,FAIL the report.s note says 3\.94 mW for each swc_slice,$(POWER_CASES)/note_off --block swc_slice=$(POWER_CASES)/good/swc_slice)
	$(call power_expect,no_liberty,1,FAIL no Liberty at,$(power_good_slice) --liberty $(POWER_SELFTEST)/missing.lib)
	@echo "power-split-selftest: every bad run failed with its finding"
