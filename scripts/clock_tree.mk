# Clock tree report of the routed levels

.PHONY: clock-tree-slice clock-tree-top clock-tree-selftest

CLOCK_TREE := $(BUILD)/clock_tree
CLOCK_TREE_OUT ?= $(CLOCK_TREE)
CLOCK_TREE_CORNERS := slow fast
CLOCK_TREE_MODE := func

# Levels and their clocks
# A flow folder given as CLOCK_TREE_FLOW replaces that of the level being reported, so that
# another build is read where it lies. The top takes its slice views from SLICE_FLOW.
CLOCK_TREE_SLICE_FLOW = $(or $(CLOCK_TREE_FLOW),$(SLICE_FLOW))
CLOCK_TREE_SLICE_SDC := $(SLICE_SDC)
CLOCK_TREE_SLICE_CLOCKS := vclk
CLOCK_TREE_TOP_FLOW = $(or $(CLOCK_TREE_FLOW),$(TOP_FLOW))
CLOCK_TREE_TOP_SDC := $(TOP_SDC)
CLOCK_TREE_TOP_CLOCKS := vclk hclk
CLOCK_TREE_SLICE_VIEWS = $(abspath $(SLICE_FLOW))/views

# Skew of each clock at a level's flops at the slow corner: the specification's limit at the top,
# none at the slice
CLOCK_TREE_SKEW_LIMIT_swc_top ?= 0.30
CLOCK_TREE_SKEW_LIMIT_swc_slice ?=

# Report one corner of a level in a session of its own, with its log in FOLDER/CORNER.log:
# $(call clock_tree_session,CONFIG,FLOW,SDC,NETLIST,OPTIONS,LEVEL,CLOCKS,CORNER,FOLDER)
# The flow's reports and objects go to FOLDER too, so that nothing is written beside another build.
clock_tree_session = CLOCK_TREE_LEVEL=$(6) CLOCK_TREE_CLOCKS='$(7)' CLOCK_TREE_MODE=$(CLOCK_TREE_MODE) \
	CLOCK_TREE_SKEW_LIMIT=$(CLOCK_TREE_SKEW_LIMIT_$(6)) \
	CLOCK_TREE_DATABASE=$(abspath $(2))/results/6_final.odb CLOCK_TREE_SPEF=$(abspath $(2))/results/6_final.spef \
	CLOCK_TREE_SDC=$(abspath $(3)) CLOCK_TREE_CSV=$(abspath $(9))/$(8).csv \
	$(call flow_script,$(1),$(2),$(3),$(4),$(5) CORNERS=$(8) REPORTS_DIR=$(abspath $(9)) OBJECTS_DIR=$(abspath $(9)),scripts/clock_tree.tcl,$(9),$(8)) \
	> $(9)/$(8).out 2>&1

# Report every corner of a level, then join the rows and print them:
# $(call clock_tree,CONFIG,FLOW,SDC,NETLIST,OPTIONS,LEVEL,CLOCKS)
# Every corner runs, even after one fails. A session without its closing PASS line stopped early,
# and one whose database or parasitics changed under it read a build in progress.
define clock_tree
@rm -rf $(CLOCK_TREE_OUT)/$(6) $(CLOCK_TREE_OUT)/$(6).csv
@mkdir -p $(CLOCK_TREE_OUT)/$(6)
@status=0; folder=$(CLOCK_TREE_OUT)/$(6); \
inputs="$(abspath $(2))/results/6_final.odb $(abspath $(2))/results/6_final.spef"; \
for corner in $(CLOCK_TREE_CORNERS); do \
	echo "clock-tree: $(6) at the $$corner corner from $(abspath $(2)), log in $$folder/$$corner.log"; \
	before=$$(stat -L -c '%n %s %Y' $$inputs 2>&1); \
	$(call clock_tree_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$$corner,$$folder) || status=1; \
	after=$$(stat -L -c '%n %s %Y' $$inputs 2>&1); \
	log=$$folder/$$corner.log; \
	[ -f $$log ] || log=$$folder/$$corner.out; \
	grep '^clock-tree:' $$log || tail -n 20 $$log; \
	if ! grep -q -x "clock-tree: $(6) $$corner: PASS" $$log || [ ! -s $$folder/$$corner.csv ]; then \
		status=1; grep -q '^clock-tree: .*: FAIL ' $$log || \
		echo "clock-tree: $(6) $$corner: FAIL the session stopped before its result, see $$log"; \
	elif [ "$$before" != "$$after" ]; then \
		status=1; echo "clock-tree: $(6) $$corner: FAIL the database or SPEF changed during the session"; \
	fi; \
done; \
if [ $$status -ne 0 ]; then echo "clock-tree: $(6): FAIL"; exit 1; fi; \
head -n 1 $$folder/$(firstword $(CLOCK_TREE_CORNERS)).csv > $(CLOCK_TREE_OUT)/$(6).csv; \
for corner in $(CLOCK_TREE_CORNERS); do tail -n +2 $$folder/$$corner.csv >> $(CLOCK_TREE_OUT)/$(6).csv; done; \
echo "clock-tree: $(6): clock tree cells, counted at the $(firstword $(CLOCK_TREE_CORNERS)) corner"; \
awk -F, '$$3 == "$(firstword $(CLOCK_TREE_CORNERS))" && $$5 != "sinks" && $$5 != "levels" { \
	printf "clock-tree:   %-5s %-8s %-20s %6s\n", $$4, $$5, $$6, $$7 }' $(CLOCK_TREE_OUT)/$(6).csv; \
echo "clock-tree: $(6): levels, the cells between the source and each register"; \
awk -F, '$$3 == "$(firstword $(CLOCK_TREE_CORNERS))" && $$5 == "levels" { \
	printf "clock-tree:   %-5s %4s registers, %s to %s levels, mean %s\n", $$4, $$7, $$8, $$10, $$9 }' $(CLOCK_TREE_OUT)/$(6).csv; \
echo "clock-tree: $(6): insertion delay in ns, the latest arrival of the rising clock edge at each sink"; \
printf 'clock-tree:   %-5s %-5s %-9s %6s %7s %7s %7s %7s\n' corner clock group sinks min mean max skew; \
awk -F, '$$5 == "sinks" && $$7 > 0 { \
	printf "clock-tree:   %-5s %-5s %-9s %6d %7s %7s %7s %7s\n", $$3, $$4, $$6, $$7, $$8, $$9, $$10, $$11 }' \
	$(CLOCK_TREE_OUT)/$(6).csv; \
echo "clock-tree: $(6): PASS, rows in $(CLOCK_TREE_OUT)/$(6).csv"
endef

clock-tree-slice:
	$(call clock_tree,$(SLICE_CONFIG),$(CLOCK_TREE_SLICE_FLOW),$(CLOCK_TREE_SLICE_SDC),$(SLICE_SYNTH)/synth.v,,swc_slice,$(CLOCK_TREE_SLICE_CLOCKS))

clock-tree-top:
	$(call clock_tree,$(TOP_CONFIG),$(CLOCK_TREE_TOP_FLOW),$(CLOCK_TREE_TOP_SDC),$(TOP_SYNTH)/synth.v,SWC_SLICE_VIEWS=$(CLOCK_TREE_SLICE_VIEWS),swc_top,$(CLOCK_TREE_TOP_CLOCKS))

CLOCK_TREE_SELFTEST := $(CLOCK_TREE)/selftest
selftest_flow = $(CLOCK_TREE_SELFTEST)/$(1)/flow/results

# Bad inputs beside the routed slice, each of which must fail the report with its own finding
# Each case runs the slice's target in a make of its own, which exits with 2 where the recipe exits with 1.
# $(call clock_tree_expect,NAME,STATUS,PATTERN,SETTINGS)
define clock_tree_expect
@echo "clock-tree-selftest: $(1), expecting exit $(2)"
@$(MAKE) --no-print-directory clock-tree-slice CLOCK_TREE_OUT=$(CLOCK_TREE_SELFTEST)/$(1) $(4) \
	> $(CLOCK_TREE_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -E '$(3)' $(CLOCK_TREE_SELFTEST)/$(1).out; then \
		cat $(CLOCK_TREE_SELFTEST)/$(1).out; \
		echo "clock-tree-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; \
	fi; \
	grep -m 1 -E '$(3)' $(CLOCK_TREE_SELFTEST)/$(1).out
endef

clock-tree-selftest:
	@rm -rf $(CLOCK_TREE_SELFTEST)
	@mkdir -p $(addprefix $(CLOCK_TREE_SELFTEST)/,no_database no_spef cut_spef broken_database changed_database)
	@echo "clock-tree-selftest: writing the bad inputs into $(CLOCK_TREE_SELFTEST) from $(CLOCK_TREE_SLICE_FLOW)"
	@test -s $(CLOCK_TREE_SLICE_FLOW)/results/6_final.odb && test -s $(CLOCK_TREE_SLICE_FLOW)/results/6_final.spef || \
		{ echo "clock-tree-selftest: no routed slice in $(CLOCK_TREE_SLICE_FLOW)"; exit 1; }
	@database=$(abspath $(CLOCK_TREE_SLICE_FLOW))/results/6_final.odb; \
	spef=$(abspath $(CLOCK_TREE_SLICE_FLOW))/results/6_final.spef; \
	mkdir -p $(foreach case,no_database no_spef cut_spef broken_database changed_database,$(call selftest_flow,$(case))); \
	ln -s $$spef $(call selftest_flow,no_database)/6_final.spef; \
	ln -s $$database $(call selftest_flow,no_spef)/6_final.odb; \
	ln -s $$database $(call selftest_flow,cut_spef)/6_final.odb; \
	awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' $$spef > $(call selftest_flow,cut_spef)/6_final.spef; \
	head -c 1000000 $$database > $(call selftest_flow,broken_database)/6_final.odb; \
	ln -s $$spef $(call selftest_flow,broken_database)/6_final.spef; \
	cp $$database $(call selftest_flow,changed_database)/6_final.odb; \
	ln -s $$spef $(call selftest_flow,changed_database)/6_final.spef
	@echo 'create_clock -name vclk -period 8.4175 [get_ports vclk]' > $(CLOCK_TREE_SELFTEST)/ideal_clock.sdc
	@{ cat $(CLOCK_TREE_SELFTEST)/ideal_clock.sdc; echo 'exit 0'; } > $(CLOCK_TREE_SELFTEST)/stopped_session.sdc
	@{ cat $(SLICE_SDC); echo 'file mtime $$::env(CLOCK_TREE_DATABASE) [expr {[clock seconds] - 3600}]'; } \
		> $(CLOCK_TREE_SELFTEST)/changed_database.sdc
	@{ cat $(SLICE_SDC); echo 'create_clock -name xclk -period 20.0 [get_ports scan_en]'; } > $(CLOCK_TREE_SELFTEST)/extra_clock.sdc
	$(call clock_tree_expect,good,0,clock-tree: swc_slice: PASS,)
	@grep -q -E '^swc_slice,$(CLOCK_TREE_MODE),fast,vclk,sinks,all,[1-9]' $(CLOCK_TREE_SELFTEST)/good/swc_slice.csv || \
		{ echo "clock-tree-selftest: good/swc_slice.csv has no row of all vclk sinks at the fast corner"; exit 1; }
	$(call clock_tree_expect,skew_limit,2,swc_slice slow: FAIL vclk skew [0-9.]+ ns at the flops,CLOCK_TREE_SKEW_LIMIT_swc_slice=0.01)
	$(call clock_tree_expect,unknown_clock,2,FAIL clock xclk is not defined by swc_slice.sdc,CLOCK_TREE_SLICE_CLOCKS='vclk xclk')
	$(call clock_tree_expect,extra_clock,2,FAIL clock xclk of extra_clock.sdc is not among the clocks,\
		CLOCK_TREE_SLICE_SDC=$(CLOCK_TREE_SELFTEST)/extra_clock.sdc)
	$(call clock_tree_expect,ideal_clock,2,FAIL clock vclk is ideal,CLOCK_TREE_SLICE_SDC=$(CLOCK_TREE_SELFTEST)/ideal_clock.sdc)
	$(call clock_tree_expect,no_database,2,FAIL no database at .*no_database/flow/results/6_final.odb,\
		CLOCK_TREE_FLOW=$(CLOCK_TREE_SELFTEST)/no_database/flow)
	$(call clock_tree_expect,no_spef,2,FAIL no SPEF at .*no_spef/flow/results/6_final.spef,\
		CLOCK_TREE_FLOW=$(CLOCK_TREE_SELFTEST)/no_spef/flow)
	$(call clock_tree_expect,cut_spef,2,FAIL [0-9]+ nets of the vclk tree lack parasitics,\
		CLOCK_TREE_FLOW=$(CLOCK_TREE_SELFTEST)/cut_spef/flow)
	$(call clock_tree_expect,broken_database,2,swc_slice slow: FAIL (read_db|the session stopped),\
		CLOCK_TREE_FLOW=$(CLOCK_TREE_SELFTEST)/broken_database/flow)
	$(call clock_tree_expect,stopped_session,2,swc_slice slow: FAIL the session stopped before its result,\
		CLOCK_TREE_SLICE_SDC=$(CLOCK_TREE_SELFTEST)/stopped_session.sdc)
	$(call clock_tree_expect,changed_database,2,swc_slice slow: FAIL the database or SPEF changed during the session,\
		CLOCK_TREE_FLOW=$(CLOCK_TREE_SELFTEST)/changed_database/flow \
		CLOCK_TREE_SLICE_SDC=$(CLOCK_TREE_SELFTEST)/changed_database.sdc)
	@echo "clock-tree-selftest: every bad input failed with its finding"
