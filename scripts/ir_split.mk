# Static drop shared between the levels

.PHONY: check-ir check-ir-selftest

# The specification's static drop per rail, which the levels' limits files share out
IR_TOTAL_PCT := 3.0
IR_REPORTS := '$(BUILD)/signoff/*/report.json' '$(BUILD)/signoff_runs/*/report.json'

ir_slice = --level swc_slice signoff/swc_slice.limits.toml $(SLICE_FLOW)/results/6_final.def
ir_top = --level swc_top signoff/swc_top.limits.toml $(TOP_FLOW)/results/6_final.def
ir_split = python3 scripts/ir_split.py --total $(IR_TOTAL_PCT) $(1) $(foreach reports,$(IR_REPORTS),--reports $(reports))

# The slice's drop and the top's own add up on each rail
check-ir:
	@echo "check-ir: swc_slice and swc_top"
	@$(call ir_split,$(ir_slice) $(ir_top))

# Bad reports, each of which must fail with its own finding
IR_SELFTEST := $(BUILD)/flat/ir_selftest

# Write a report of one level: $(call ir_report,FILE,TOP,DEF,VDD_TEXT,VSS_TEXT[,NAME])
ir_report = printf '{%s"top": "%s", "checks": {"ir": {"status": "pass", "items": [%s, %s]}}, "inputs": {"%s": "%s"}}\n' \
	'$(if $(6),"name": "$(6)"$(ir_comma) )' $(2) \
	'{"name": "drop/VDD", "status": "pass", "text": "$(4)"}' '{"name": "drop/VSS", "status": "pass", "text": "$(5)"}' \
	$(3) $$(sha256sum $(3) | cut -d' ' -f1) > $(1)
ir_comma := ,

# $(call ir_expect,NAME,STATUS,PATTERN,REPORT_GLOB,LIMITS,TOP_LEVEL)
define ir_expect
@echo "check-ir-selftest: $(1), expecting exit $(2)"
@python3 scripts/ir_split.py --total $(IR_TOTAL_PCT) --reports '$(4)' \
	--level swc_slice $(or $(5),signoff/swc_slice.limits.toml) $(IR_SELFTEST)/slice.def \
	--level $(or $(6),swc_top) signoff/$(or $(6),swc_top).limits.toml $(IR_SELFTEST)/top.def \
	> $(IR_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -E '$(3)' $(IR_SELFTEST)/$(1).out; then cat $(IR_SELFTEST)/$(1).out; \
	echo "check-ir-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; fi; \
	grep -m 1 -E '$(3)' $(IR_SELFTEST)/$(1).out
endef

check-ir-selftest:
	@rm -rf $(IR_SELFTEST)
	@mkdir -p $(IR_SELFTEST)/good $(IR_SELFTEST)/over $(IR_SELFTEST)/unmeasured $(IR_SELFTEST)/stale $(IR_SELFTEST)/none
	@echo 'DESIGN swc_slice ;' > $(IR_SELFTEST)/slice.def
	@echo 'DESIGN swc_top ;' > $(IR_SELFTEST)/top.def
	@echo 'DESIGN swc_slice ; # older' > $(IR_SELFTEST)/old_slice.def
	@echo '[limits]' > $(IR_SELFTEST)/no_share.toml
	@printf '[limits]\nir_drop_pct = 2.5\n' > $(IR_SELFTEST)/wide_share.toml
	@$(call ir_report,$(IR_SELFTEST)/good/slice.json,swc_slice,$(IR_SELFTEST)/slice.def,1.8 % (at most 2),1.2 % (at most 2))
	@$(call ir_report,$(IR_SELFTEST)/good/top.json,swc_top,$(IR_SELFTEST)/top.def,0.9 % (at most 1),0.4 % (at most 1))
	@cp $(IR_SELFTEST)/good/top.json $(IR_SELFTEST)/over/top.json
	@$(call ir_report,$(IR_SELFTEST)/over/slice.json,swc_slice,$(IR_SELFTEST)/slice.def,2.3 % (at most 2),1.2 % (at most 2))
	@cp $(IR_SELFTEST)/good/top.json $(IR_SELFTEST)/unmeasured/top.json
	@$(call ir_report,$(IR_SELFTEST)/unmeasured/slice.json,swc_slice,$(IR_SELFTEST)/slice.def,no value was measured (got None),1.2 % (at most 2))
	@cp $(IR_SELFTEST)/good/top.json $(IR_SELFTEST)/stale/top.json
	@$(call ir_report,$(IR_SELFTEST)/stale/slice.json,swc_slice,$(IR_SELFTEST)/old_slice.def,1.8 % (at most 2),1.2 % (at most 2))
	@cp $(IR_SELFTEST)/good/top.json $(IR_SELFTEST)/none/top.json
	$(call ir_expect,good,0,check-ir: PASS,$(IR_SELFTEST)/good/*.json)
	$(call ir_expect,over_share,1,VDD .*FAIL swc_slice 2.3% over its 2%,$(IR_SELFTEST)/over/*.json)
	$(call ir_expect,over_total,1,VDD .*FAIL sum 3.2% over 3%,$(IR_SELFTEST)/over/*.json,$(IR_SELFTEST)/wide_share.toml)
	$(call ir_expect,no_figure,1,gives no figure for VDD,$(IR_SELFTEST)/unmeasured/*.json)
	$(call ir_expect,stale_layout,1,no ir run on the current,$(IR_SELFTEST)/stale/*.json)
	$(call ir_expect,no_report,1,swc_slice: no sign-off report with an ir check,$(IR_SELFTEST)/none/*.json)
	$(call ir_expect,no_share,1,no ir_drop_pct under .limits.,$(IR_SELFTEST)/good/*.json,$(IR_SELFTEST)/no_share.toml)
	@echo "check-ir-selftest: every bad report failed with its finding"
