# Lockup latch timing of the routed top

.PHONY: lockup-timing lockup-timing-slice lockup-timing-selftest

LOCKUP := $(BUILD)/lockup_timing
LOCKUP_OUT ?= $(LOCKUP)
LOCKUP_CORNERS := slow fast
LOCKUP_MODE := shift
LOCKUP_SCAN_DATA_PIN := SCD

# A flow folder given as LOCKUP_FLOW replaces that of the level being read, so that another build
# is read where it lies. The top takes its slice views from SLICE_FLOW.
LOCKUP_TOP_FLOW = $(or $(LOCKUP_FLOW),$(TOP_FLOW))
LOCKUP_TOP_SDC := $(TOP_SDC)
LOCKUP_SLICE_FLOW = $(or $(LOCKUP_FLOW),$(SLICE_FLOW))
LOCKUP_SLICE_SDC := $(SLICE_SDC)
LOCKUP_SLICE_VIEWS = $(abspath $(SLICE_FLOW))/views

# Read one corner of a level in a session of its own, with its log in FOLDER/CORNER.log:
# $(call lockup_session,CONFIG,FLOW,SDC,NETLIST,OPTIONS,LEVEL,CORNER,FOLDER)
# The flow's reports and objects go to FOLDER too, so that nothing is written beside another build.
lockup_session = LOCKUP_LEVEL=$(6) LOCKUP_MODE=$(LOCKUP_MODE) LOCKUP_SCAN_DATA_PIN=$(LOCKUP_SCAN_DATA_PIN) \
	LOCKUP_DATABASE=$(abspath $(2))/results/6_final.odb LOCKUP_SPEF=$(abspath $(2))/results/6_final.spef \
	LOCKUP_SDC=$(abspath $(3)) LOCKUP_CSV=$(abspath $(8))/$(7).csv \
	$(call flow_script,$(1),$(2),$(3),$(4),$(5) CORNERS=$(7) REPORTS_DIR=$(abspath $(8)) OBJECTS_DIR=$(abspath $(8)),scripts/lockup_timing.tcl,$(8),$(7)) \
	> $(8)/$(7).out 2>&1

# Read every corner of a level, then join the rows:
# $(call lockup_timing,CONFIG,FLOW,SDC,NETLIST,OPTIONS,LEVEL)
# Every corner runs, even after one fails. A session without its closing PASS line stopped early,
# and one whose database or parasitics changed under it read a build in progress.
lockup_folder = $(abspath $(LOCKUP_OUT))/$(1)

define lockup_timing
@rm -rf $(LOCKUP_OUT)/$(6) $(LOCKUP_OUT)/$(6).csv
@mkdir -p $(LOCKUP_OUT)/$(6)
@status=0; folder=$(call lockup_folder,$(6)); \
inputs="$(abspath $(2))/results/6_final.odb $(abspath $(2))/results/6_final.spef"; \
for corner in $(LOCKUP_CORNERS); do \
	echo "lockup-timing: $(6) at the $$corner corner from $(abspath $(2)), log in $$folder/$$corner.log"; \
	before=$$(stat -L -c '%n %s %Y' $$inputs 2>&1); \
	$(call lockup_session,$(1),$(2),$(3),$(4),$(5),$(6),$$corner,$(call lockup_folder,$(6))) || status=1; \
	after=$$(stat -L -c '%n %s %Y' $$inputs 2>&1); \
	log=$$folder/$$corner.log; \
	[ -f $$log ] || log=$$folder/$$corner.out; \
	grep '^lockup-timing:' $$log || tail -n 20 $$log; \
	if ! grep -q -x "lockup-timing: $(6) $$corner: PASS" $$log || [ ! -s $$folder/$$corner.csv ]; then \
		status=1; grep -q '^lockup-timing: .*: FAIL ' $$log || \
		echo "lockup-timing: $(6) $$corner: FAIL the session stopped before its result, see $$log"; \
	elif [ "$$before" != "$$after" ]; then \
		status=1; echo "lockup-timing: $(6) $$corner: FAIL the database or SPEF changed during the session"; \
	fi; \
done; \
if [ $$status -ne 0 ]; then echo "lockup-timing: $(6): FAIL"; exit 1; fi; \
head -n 1 $$folder/$(firstword $(LOCKUP_CORNERS)).csv > $(LOCKUP_OUT)/$(6).csv; \
for corner in $(LOCKUP_CORNERS); do tail -n +2 $$folder/$$corner.csv >> $(LOCKUP_OUT)/$(6).csv; done; \
echo "lockup-timing: $(6): PASS, rows in $(LOCKUP_OUT)/$(6).csv"
endef

lockup-timing:
	$(call lockup_timing,$(TOP_CONFIG),$(LOCKUP_TOP_FLOW),$(LOCKUP_TOP_SDC),$(TOP_SYNTH)/synth.v,SWC_SLICE_VIEWS=$(LOCKUP_SLICE_VIEWS),swc_top)

# Read the slice alone, which has no step between clocks; only the self-test uses it
lockup-timing-slice:
	$(call lockup_timing,$(SLICE_CONFIG),$(LOCKUP_SLICE_FLOW),$(LOCKUP_SLICE_SDC),$(SLICE_SYNTH)/synth.v,,swc_slice)

LOCKUP_SELFTEST := $(LOCKUP)/selftest

# Bad inputs, each of which must fail the report with its own finding
# Each case runs a target in a make of its own, which exits with 2 where the recipe exits with 1.
# $(call lockup_expect,NAME,TARGET,PATTERN,SETTINGS)
define lockup_expect
@echo "lockup-timing-selftest: $(1), expecting a failure"
@$(MAKE) --no-print-directory $(2) LOCKUP_OUT=$(LOCKUP_SELFTEST)/$(1) LOCKUP_CORNERS=slow $(4) \
	> $(LOCKUP_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q -E '$(3)' $(LOCKUP_SELFTEST)/$(1).out; then \
		cat $(LOCKUP_SELFTEST)/$(1).out; \
		echo "lockup-timing-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; \
	fi; \
	grep -m 1 -E '$(3)' $(LOCKUP_SELFTEST)/$(1).out
endef

lockup-timing-selftest:
	@rm -rf $(LOCKUP_SELFTEST)
	@mkdir -p $(LOCKUP_SELFTEST)/no_spef/flow/results
	@echo "lockup-timing-selftest: writing the bad inputs into $(LOCKUP_SELFTEST) from $(LOCKUP_TOP_FLOW)"
	@test -s $(LOCKUP_TOP_FLOW)/results/6_final.odb || { echo "lockup-timing-selftest: no routed top in $(LOCKUP_TOP_FLOW)"; exit 1; }
	@ln -s $(abspath $(LOCKUP_TOP_FLOW))/results/6_final.odb $(LOCKUP_SELFTEST)/no_spef/flow/results/6_final.odb
	@{ cat $(TOP_SDC); echo 'set_clock_latency -source 25.0 [get_clocks vclk]'; } > $(LOCKUP_SELFTEST)/late_vclk.sdc
	$(call lockup_expect,late_vclk,lockup-timing,swc_top slow: FAIL [0-9]+ legs of the steps have a negative slack,\
		LOCKUP_TOP_SDC=$(LOCKUP_SELFTEST)/late_vclk.sdc)
	$(call lockup_expect,no_spef,lockup-timing,swc_top slow: FAIL no SPEF at .*no_spef/flow/results/6_final.spef,\
		LOCKUP_FLOW=$(LOCKUP_SELFTEST)/no_spef/flow)
	$(call lockup_expect,one_clock,lockup-timing-slice,swc_slice slow: FAIL no chain changes clock,)
	@echo "lockup-timing-selftest: every bad input failed with its finding"
