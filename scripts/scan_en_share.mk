# The top's share of the scan_en budget in the shift mode, read on the routed top

.PHONY: scan-en-share scan-en-share-selftest

SCAN_EN := $(BUILD)/scan_en_share
SCAN_EN_OUT ?= $(SCAN_EN)
SCAN_EN_CORNER ?= slow
# The tester's 20 ns at the top's port and the slice's 27.75 ns at its pin, in the shift mode of
# constraints/swc_top.sdc and constraints/swc_slice.sdc, leave the top's wire 7.75 ns.
SCAN_EN_SHARE_NS ?= 7.75
SCAN_EN_FLOW = $(TOP_FLOW)
SCAN_EN_SDC = $(TOP_SDC)

# $(call scan_en_session,FLOW,SDC,FOLDER)
define scan_en_session
@rm -rf $(3)
@mkdir -p $(3)
@echo "scan-en-share: swc_top at the $(SCAN_EN_CORNER) corner from $(abspath $(1)), log in $(abspath $(3))"
@SCAN_EN_DATABASE=$(abspath $(1))/results/6_final.odb SCAN_EN_SPEF=$(abspath $(1))/results/6_final.spef \
	SCAN_EN_SDC=$(abspath $(2)) SCAN_EN_MODE=shift SCAN_EN_PORT=scan_en SCAN_EN_BLOCK=swc_slice \
	SCAN_EN_SHARE_NS=$(SCAN_EN_SHARE_NS) SCAN_EN_CSV=$(abspath $(3))/$(SCAN_EN_CORNER).csv \
	$(call flow_script,$(TOP_CONFIG),$(1),$(2),$(TOP_SYNTH)/synth.v,SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views \
		CORNERS=$(SCAN_EN_CORNER) REPORTS_DIR=$(abspath $(3)) OBJECTS_DIR=$(abspath $(3)),scripts/scan_en_share.tcl,$(3),$(SCAN_EN_CORNER)) \
	> $(3)/$(SCAN_EN_CORNER).out 2>&1; \
log=$(3)/$(SCAN_EN_CORNER).log; [ -f $$log ] || log=$(3)/$(SCAN_EN_CORNER).out; \
grep '^scan-en-share:' $$log || tail -n 20 $$log; \
if ! grep -q -x "scan-en-share: swc_top $(SCAN_EN_CORNER): PASS" $$log || [ ! -s $(3)/$(SCAN_EN_CORNER).csv ]; then \
	grep -q '^scan-en-share: .*: FAIL ' $$log || echo "scan-en-share: FAIL the session stopped before its result, see $$log"; \
	exit 1; \
fi
endef

scan-en-share:
	$(call scan_en_session,$(SCAN_EN_FLOW),$(SCAN_EN_SDC),$(SCAN_EN_OUT))

# Bad inputs, each of which must fail with its own finding
# $(call scan_en_expect,NAME,PATTERN,SETTINGS)
define scan_en_expect
@echo "scan-en-share-selftest: $(1), expecting a failure"
@$(MAKE) --no-print-directory scan-en-share SCAN_EN_OUT=$(SCAN_EN)/selftest/$(1) $(3) \
	> $(SCAN_EN)/selftest/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q -E '$(2)' $(SCAN_EN)/selftest/$(1).out; then \
		cat $(SCAN_EN)/selftest/$(1).out; \
		echo "scan-en-share-selftest: $(1) gave exit $$status, or no line matches '$(2)'"; exit 1; \
	fi; \
	grep -m 1 -E '$(2)' $(SCAN_EN)/selftest/$(1).out
endef

scan-en-share-selftest:
	@rm -rf $(SCAN_EN)/selftest
	@mkdir -p $(SCAN_EN)/selftest/inputs/no_spef/flow/results
	@test -s $(TOP_FLOW)/results/6_final.odb || { echo "scan-en-share-selftest: no routed top in $(TOP_FLOW)"; exit 1; }
	@ln -s $(abspath $(TOP_FLOW))/results/6_final.odb $(SCAN_EN)/selftest/inputs/no_spef/flow/results/6_final.odb
	@{ cat $(TOP_SDC); echo 'set_case_analysis 0 [get_ports scan_en]'; } \
		> $(SCAN_EN)/selftest/untimed.sdc
	$(call scan_en_expect,tight_share,swc_top slow: FAIL 4 of 4 pins take scan_en more than 1.000 ns,SCAN_EN_SHARE_NS=1.0)
	$(call scan_en_expect,no_spef,swc_top slow: FAIL no SPEF at .*inputs/no_spef/flow/results/6_final.spef,\
		SCAN_EN_FLOW=$(SCAN_EN)/selftest/inputs/no_spef/flow)
	$(call scan_en_expect,untimed,swc_top slow: FAIL no arrival at .*scan_en,SCAN_EN_SDC=$(SCAN_EN)/selftest/untimed.sdc)
	@echo "scan-en-share-selftest: every bad input failed with its finding"
