# Flat timing of the top with its slices

.PHONY: flat-timing flat-timing-selftest

FLAT := $(BUILD)/flat
FLAT_THREADS := 3
FLAT_PATHS := 10
# Skew of each clock over both levels at the slow corner, the specification's limit for vclk
FLAT_SKEW_LIMIT := 0.40
FLAT_SESSIONS := slow/func slow/shift fast/func fast/shift

FLAT_TOP_NETLIST ?= $(TOP_FLOW)/results/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FLOW)/results/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_FLOW)/results/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE_FLOW)/results/6_final.spef
FLAT_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(FLAT_SRAM).lef)

# Liberty of each corner, the cells first
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(FLAT_SRAM)_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(FLAT_SRAM)_fast_1p32V_m55C.lib

# Time one corner in one mode, in a session of its own:
# $(call flat_session,CORNER,MODE,OUT_DIR,SETTINGS)
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP=swc_top FLAT_LEFS='$(FLAT_LEFS)' \
	FLAT_LIBS='$(FLAT_LIBS_$(1))' FLAT_SETRC=$(PLATFORM_DIR)/setRC.tcl \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_SDC=$(TOP_SDC) FLAT_PATHS=$(FLAT_PATHS) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	FLAT_REPORT=$(3)/$(1)_$(2).rpt FLAT_SUMMARY=$(3)/$(1)_$(2).txt $(4) \
	$(FLAT_TCL) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# Run one session and show its findings: $(call flat_run,CORNER,MODE,OUT_DIR,SETTINGS)
define flat_run
echo "flat-timing: $(1) corner, $(2) mode, log in $(3)/$(1)_$(2).log"; \
$(call flat_session,$(1),$(2),$(3),$(4)) || status=1; \
grep '^flat-timing:' $(3)/$(1)_$(2).log || tail -n 20 $(3)/$(1)_$(2).log;
endef

# Time every session into a folder: $(call flat_timing,OUT_DIR,SETTINGS)
# Every session runs, even after one fails, and then the table is printed. A session that
# wrote no summary failed before it could time anything.
define flat_timing
@rm -rf $(1)
@mkdir -p $(1)
@status=0; \
$(foreach session,$(FLAT_SESSIONS),$(call flat_run,$(firstword $(subst /, ,$(session))),$(lastword $(subst /, ,$(session))),$(1),$(2))) \
echo "flat-timing: worst slack and TNS in ns, and the worst slack of the paths across a slice edge"; \
printf 'flat-timing: %-5s %-6s %8s %9s %8s %9s %10s %10s  %s\n' corner mode setup "setup TNS" hold "hold TNS" \
	"edge setup" "edge hold" result; \
for session in $(subst /,_,$(FLAT_SESSIONS)); do \
	summary=$(1)/$$session.txt; \
	if [ -s $$summary ]; then sed 's/^/flat-timing: /' $$summary; \
	else printf 'flat-timing: %-12s %s\n' $$session "no result, see the log"; status=1; fi; \
done; \
if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
echo "flat-timing: PASS"
endef

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(PLATFORM_READY)
	$(call flat_timing,$(FLAT)/sessions,)

# Bad inputs, each of which must fail a session with its own finding
# $(call flat_expect,NAME,PATTERN,SETTINGS)
define flat_expect
@echo "flat-timing-selftest: $(1), expecting a failure"
@if $(call flat_session,slow,func,$(FLAT)/selftest,$(3)); then \
	echo "flat-timing-selftest: $(1) passed"; exit 1; fi; \
	mv $(FLAT)/selftest/slow_func.log $(FLAT)/selftest/$(1).log; \
	if ! grep -q -E '$(2)' $(FLAT)/selftest/$(1).log; then \
	grep '^flat-timing:' $(FLAT)/selftest/$(1).log; \
	echo "flat-timing-selftest: $(1) failed without a line matching '$(2)'"; exit 1; fi; \
	grep -m 1 -E '$(2)' $(FLAT)/selftest/$(1).log
endef

flat-timing-selftest: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(PLATFORM_READY)
	@rm -rf $(FLAT)/selftest
	@mkdir -p $(FLAT)/selftest
	@echo "flat-timing-selftest: writing the bad inputs into $(FLAT)/selftest"
	awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' $(FLAT_SLICE_SPEF) > $(FLAT)/selftest/slice_100_nets.spef
	sed 's/^\( *\)sg13g2_inv_1 /\1sg13g2_inv_unknown /' $(FLAT_TOP_NETLIST) > $(FLAT)/selftest/unknown_cell.v
	sed 's/set vclk_period 8.4175/set vclk_period 6.0/' $(TOP_SDC) > $(FLAT)/selftest/tight_period.sdc
	@grep -q 'vclk_period 6.0' $(FLAT)/selftest/tight_period.sdc
	sed 's/ \[get_ports [vh]clk\]$$//' $(TOP_SDC) > $(FLAT)/selftest/virtual_clocks.sdc
	@test $$(grep -c '^create_clock .*get_ports' $(FLAT)/selftest/virtual_clocks.sdc) -eq 0
	$(call flat_expect,slice_spef_cut,FAIL [0-9]+ drivers lack parasitics,FLAT_SLICE_SPEF=$(FLAT)/selftest/slice_100_nets.spef)
	$(call flat_expect,top_spef_missing,FAIL missing input,FLAT_TOP_SPEF=$(FLAT)/selftest/missing.spef)
	$(call flat_expect,unknown_cell,FAIL (link_design|[0-9]+ cells have no Liberty),FLAT_TOP_NETLIST=$(FLAT)/selftest/unknown_cell.v)
	$(call flat_expect,sram_liberty_missing,FAIL [0-9]+ cells have no Liberty view,FLAT_LIBS=$(firstword $(FLAT_LIBS_slow)))
	$(call flat_expect,tight_period,FAIL negative slack: setup,FLAT_SDC=$(FLAT)/selftest/tight_period.sdc)
	$(call flat_expect,virtual_clocks,FAIL no clocked register pin has a clock,FLAT_SDC=$(FLAT)/selftest/virtual_clocks.sdc)
	$(call flat_expect,skew_limit,FAIL clock skew: vclk skew [0-9.]+ ns over both levels,FLAT_SKEW_LIMIT=0.05)
	@echo "flat-timing-selftest: every bad input failed with its finding"
