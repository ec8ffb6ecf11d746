# Hold padding report of the routed levels

.PHONY: hold-padding-slice hold-padding-top hold-padding-selftest

HOLD_PADDING := $(BUILD)/hold_padding
HOLD_PADDING_OUT ?= $(HOLD_PADDING)
HOLD_PADDING_CORNER := fast
HOLD_PADDING_MODE := flow
HOLD_PADDING_LIMIT ?= 0.20
HOLD_PADDING_BIN := 0.05

# Padding cells
# The router's hold repair names the buffers that it inserts hold1, hold2 and so on, and may resize
# a buffer of another name to one of the kit's delay cells.
HOLD_PADDING_NAMES ?= ^hold[0-9]+$$
HOLD_PADDING_DELAY_CELLS := sg13g2_dlygate*

# Levels and the classes of their chain ends, each a class and a pattern of the endpoint's name
HOLD_PADDING_SLICE_FLOW = $(or $(HOLD_PADDING_FLOW),$(SLICE_FLOW))
HOLD_PADDING_SLICE_SDC := $(SLICE_SDC)
HOLD_PADDING_SLICE_CLASSES := sram u_sram_* input u_input.*
HOLD_PADDING_TOP_FLOW = $(or $(HOLD_PADDING_FLOW),$(TOP_FLOW))
HOLD_PADDING_TOP_SDC := $(TOP_SDC)
HOLD_PADDING_TOP_CLASSES := join u_join.* refill u_refill.* ms_rsp_data ms_rsp_data*
HOLD_PADDING_SLICE_VIEWS = $(abspath $(SLICE_FLOW))/views

# Report a level in a session of its own, with its log in FOLDER/LEVEL.log:
# $(call hold_padding_session,CONFIG,FLOW,SDC,NETLIST,OPTIONS,LEVEL,CLASSES,FOLDER)
# The flow's reports and objects go to FOLDER too, so that nothing is written beside another build.
hold_padding_session = HOLD_PADDING_LEVEL=$(6) HOLD_PADDING_MODE=$(HOLD_PADDING_MODE) \
	HOLD_PADDING_DATABASE=$(abspath $(2))/results/6_final.odb HOLD_PADDING_SPEF=$(abspath $(2))/results/6_final.spef \
	HOLD_PADDING_SDC=$(abspath $(3)) HOLD_PADDING_CSV=$(abspath $(8))/$(6).csv \
	HOLD_PADDING_NAMES='$(HOLD_PADDING_NAMES)' HOLD_PADDING_DELAY_CELLS='$(HOLD_PADDING_DELAY_CELLS)' \
	HOLD_PADDING_CLASSES='$(7)' HOLD_PADDING_LIMIT=$(HOLD_PADDING_LIMIT) HOLD_PADDING_BIN=$(HOLD_PADDING_BIN) \
	$(call flow_script,$(1),$(2),$(3),$(4),$(5) CORNERS=$(HOLD_PADDING_CORNER) REPORTS_DIR=$(abspath $(8)) \
		OBJECTS_DIR=$(abspath $(8)),scripts/hold_padding.tcl,$(8),$(6)) \
	> $(8)/$(6).out 2>&1

# Report a level and print its findings:
# $(call hold_padding,CONFIG,FLOW,SDC,NETLIST,OPTIONS,LEVEL,CLASSES)
# A session without its closing PASS or FAIL line stopped early, and one whose database or
# parasitics changed under it read a build in progress.
define hold_padding
@mkdir -p $(HOLD_PADDING_OUT)
@rm -f $(HOLD_PADDING_OUT)/$(6).csv $(HOLD_PADDING_OUT)/$(6).log $(HOLD_PADDING_OUT)/$(6).out
@echo "hold-padding: $(6) at the $(HOLD_PADDING_CORNER) corner in mode $(HOLD_PADDING_MODE) from $(abspath $(2)),\
	log in $(HOLD_PADDING_OUT)/$(6).log"
@folder=$(HOLD_PADDING_OUT); \
inputs="$(abspath $(2))/results/6_final.odb $(abspath $(2))/results/6_final.spef"; \
before=$$(stat -L -c '%n %s %Y' $$inputs 2>&1); \
$(call hold_padding_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$$folder); \
after=$$(stat -L -c '%n %s %Y' $$inputs 2>&1); \
log=$$folder/$(6).log; \
[ -f $$log ] || log=$$folder/$(6).out; \
grep '^hold-padding:' $$log || tail -n 20 $$log; \
if grep -q -x "hold-padding: $(6) $(HOLD_PADDING_CORNER): PASS" $$log && [ -s $$folder/$(6).csv ]; then \
	status=0; \
else \
	status=1; grep -q '^hold-padding: .*: FAIL ' $$log || \
	echo "hold-padding: $(6) $(HOLD_PADDING_CORNER): FAIL the session stopped before its result, see $$log"; \
fi; \
if [ "$$before" != "$$after" ]; then \
	status=1; echo "hold-padding: $(6) $(HOLD_PADDING_CORNER): FAIL the database or SPEF changed during the session"; \
fi; \
if [ $$status -ne 0 ]; then echo "hold-padding: $(6): FAIL"; exit 1; fi; \
echo "hold-padding: $(6): PASS, chains in $$folder/$(6).csv"
endef

hold-padding-slice:
	$(call hold_padding,$(SLICE_CONFIG),$(HOLD_PADDING_SLICE_FLOW),$(HOLD_PADDING_SLICE_SDC),$(SLICE_SYNTH)/synth.v,,swc_slice,$(HOLD_PADDING_SLICE_CLASSES))

hold-padding-top:
	$(call hold_padding,$(TOP_CONFIG),$(HOLD_PADDING_TOP_FLOW),$(HOLD_PADDING_TOP_SDC),$(TOP_SYNTH)/synth.v,SWC_SLICE_VIEWS=$(HOLD_PADDING_SLICE_VIEWS),swc_top,$(HOLD_PADDING_TOP_CLASSES))

HOLD_PADDING_SELFTEST := $(HOLD_PADDING)/selftest
HOLD_PADDING_CASES := no_database no_spef cut_spef other_netlist changed_database
hold_padding_case = $(HOLD_PADDING_SELFTEST)/$(1)/flow/results

# Bad inputs beside the routed slice, each of which must fail the report with its own finding
# Each case runs the slice's target in a make of its own, which exits with 2 where the recipe exits with 1.
# $(call hold_padding_expect,NAME,STATUS,PATTERN,SETTINGS)
define hold_padding_expect
@echo "hold-padding-selftest: $(1), expecting exit $(2)"
@$(MAKE) --no-print-directory hold-padding-slice HOLD_PADDING_OUT=$(HOLD_PADDING_SELFTEST)/$(1) $(4) \
	> $(HOLD_PADDING_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -E '$(3)' $(HOLD_PADDING_SELFTEST)/$(1).out; then \
		cat $(HOLD_PADDING_SELFTEST)/$(1).out; \
		echo "hold-padding-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; \
	fi; \
	grep -m 1 -E '$(3)' $(HOLD_PADDING_SELFTEST)/$(1).out
endef

hold-padding-selftest:
	@rm -rf $(HOLD_PADDING_SELFTEST)
	@echo "hold-padding-selftest: writing the bad inputs into $(HOLD_PADDING_SELFTEST) from $(HOLD_PADDING_SLICE_FLOW)"
	@test -s $(HOLD_PADDING_SLICE_FLOW)/results/6_final.odb && test -s $(HOLD_PADDING_SLICE_FLOW)/results/6_final.spef || \
		{ echo "hold-padding-selftest: no routed slice in $(HOLD_PADDING_SLICE_FLOW)"; exit 1; }
	@results=$(abspath $(HOLD_PADDING_SLICE_FLOW))/results; \
	mkdir -p $(foreach case,$(HOLD_PADDING_CASES),$(call hold_padding_case,$(case))); \
	ln -s $$results/6_final.spef $(call hold_padding_case,no_database)/6_final.spef; \
	ln -s $$results/6_final.odb $(call hold_padding_case,no_spef)/6_final.odb; \
	ln -s $$results/6_final.odb $(call hold_padding_case,cut_spef)/6_final.odb; \
	awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' $$results/6_final.spef \
		> $(call hold_padding_case,cut_spef)/6_final.spef; \
	ln -s $$results/3_place.odb $(call hold_padding_case,other_netlist)/6_final.odb; \
	ln -s $$results/6_final.spef $(call hold_padding_case,other_netlist)/6_final.spef; \
	cp $$results/6_final.odb $(call hold_padding_case,changed_database)/6_final.odb; \
	ln -s $$results/6_final.spef $(call hold_padding_case,changed_database)/6_final.spef
	@{ cat $(SLICE_SDC); echo 'set_clock_uncertainty -hold 1.0 [get_clocks vclk]'; } > $(HOLD_PADDING_SELFTEST)/short_hold.sdc
	@{ cat $(SLICE_SDC); echo 'exit 0'; } > $(HOLD_PADDING_SELFTEST)/stopped_session.sdc
	@{ cat $(SLICE_SDC); echo 'file mtime $$::env(HOLD_PADDING_DATABASE) [expr {[clock seconds] - 3600}]'; } \
		> $(HOLD_PADDING_SELFTEST)/changed_database.sdc
	$(call hold_padding_expect,good,0,hold-padding: swc_slice: PASS,HOLD_PADDING_LIMIT=2.0)
	@grep -q -E '^swc_slice,$(HOLD_PADDING_MODE),$(HOLD_PADDING_CORNER),hold[0-9]+,[1-9]' \
		$(HOLD_PADDING_SELFTEST)/good/swc_slice.csv || \
		{ echo "hold-padding-selftest: good/swc_slice.csv has no chain headed by a hold cell"; exit 1; }
	$(call hold_padding_expect,below_worst,2,FAIL [0-9]+ chains of [0-9]+ cells keep more than 0.0 ns of hold slack,\
		HOLD_PADDING_LIMIT=0.0)
	$(call hold_padding_expect,short_hold,2,FAIL [0-9]+ chains end with negative hold slack,\
		HOLD_PADDING_LIMIT=2.0 HOLD_PADDING_SLICE_SDC=$(HOLD_PADDING_SELFTEST)/short_hold.sdc)
	$(call hold_padding_expect,no_names,2,FAIL no cell is named after .*so no hold cell was found,\
		HOLD_PADDING_NAMES='^hold_buffer[0-9]+')
	$(call hold_padding_expect,no_database,2,FAIL no database at .*no_database/flow/results/6_final.odb,\
		HOLD_PADDING_FLOW=$(HOLD_PADDING_SELFTEST)/no_database/flow)
	$(call hold_padding_expect,no_spef,2,FAIL no SPEF at .*no_spef/flow/results/6_final.spef,\
		HOLD_PADDING_FLOW=$(HOLD_PADDING_SELFTEST)/no_spef/flow)
	$(call hold_padding_expect,cut_spef,2,FAIL [0-9]+ nets of the hold chains lack parasitics,\
		HOLD_PADDING_FLOW=$(HOLD_PADDING_SELFTEST)/cut_spef/flow)
	$(call hold_padding_expect,other_netlist,2,FAIL read_spef gave [0-9]+ warnings or errors,\
		HOLD_PADDING_FLOW=$(HOLD_PADDING_SELFTEST)/other_netlist/flow)
	$(call hold_padding_expect,stopped_session,2,swc_slice fast: FAIL the session stopped before its result,\
		HOLD_PADDING_SLICE_SDC=$(HOLD_PADDING_SELFTEST)/stopped_session.sdc)
	$(call hold_padding_expect,changed_database,2,swc_slice fast: FAIL the database or SPEF changed during the session,\
		HOLD_PADDING_FLOW=$(HOLD_PADDING_SELFTEST)/changed_database/flow \
		HOLD_PADDING_SLICE_SDC=$(HOLD_PADDING_SELFTEST)/changed_database.sdc)
	@echo "hold-padding-selftest: every bad input failed with its finding"
