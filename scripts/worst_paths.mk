# Worst paths by class

.PHONY: worst-paths worst-paths-selftest

# Read the timing facts of each level's sign-off run; WORST_PATHS_RUNS names the run folders.
WORST_PATHS_RUNS ?= $(BUILD)/signoff
# Period at which each setup path is projected, 1.75 times the 74.25 MHz pixel clock
WORST_PATHS_PERIOD ?= 7.6960
# The specification fixes a slice port's 2.0 ns inside and the top's budgets outside, so a slice
# port path keeps its slack at a shorter period and a top port path loses the whole change.
worst_paths_share_swc_slice := 0
worst_paths_share_swc_top := 1
worst_paths = python3 scripts/worst_paths.py --clock vclk --mode func --period $(WORST_PATHS_PERIOD) $(1)

worst-paths:
	for level in swc_slice swc_top; do \
		echo "worst-paths: $$level"; \
		share=$$(case $$level in swc_slice) echo $(worst_paths_share_swc_slice);; *) echo $(worst_paths_share_swc_top);; esac); \
		$(call worst_paths,$(WORST_PATHS_RUNS)/$$level --port-share $$share) > $(BUILD)/worst_paths_$$level.tsv || exit 1; \
		column -t -s "$$(printf '\t')" $(BUILD)/worst_paths_$$level.tsv; \
	done

# Generated runs, each bad one of which must fail with its own finding
WORST_PATHS_SELFTEST := $(BUILD)/worst_paths/selftest
worst_paths_cases := $(WORST_PATHS_SELFTEST)/cases

# $(call worst_paths_expect,NAME,STATUS,PATTERN,ARGUMENTS)
define worst_paths_expect
@echo "worst-paths-selftest: $(1), expecting exit $(2)"
@$(call worst_paths,$(4)) > $(WORST_PATHS_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -P '$(3)' $(WORST_PATHS_SELFTEST)/$(1).out; then cat $(WORST_PATHS_SELFTEST)/$(1).out; \
	echo "worst-paths-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; fi; \
	grep -m 1 -P '$(3)' $(WORST_PATHS_SELFTEST)/$(1).out | tr '\t' ' '
endef

worst-paths-selftest:
	@rm -rf $(WORST_PATHS_SELFTEST)
	@mkdir -p $(WORST_PATHS_SELFTEST)
	@python3 tests/cases/worst_paths/generate.py $(worst_paths_cases)
	$(call worst_paths_expect,one_cycle,0,^func\tslow\tsetup\tSRAM read\t1\.200\t.*\tone cycle\t0\.7215\t0\.479\t,$(worst_paths_cases)/good)
	$(call worst_paths_expect,half_cycle,0,^func\tslow\tsetup\tregister to register\t0\.550\t.*lockup/D\tlatch setup\thalf cycle\t0\.3608\t0\.189\t,$(worst_paths_cases)/good)
	$(call worst_paths_expect,worst_moves,0,^func\tslow\tsetup at 7\.6960\tregister to register\t0\.600\t.*u_gate\.u_cell/GATE\tsetup\tone cycle\t0\.7215\t-0\.121\t-0\.171$$,$(worst_paths_cases)/good)
	$(call worst_paths_expect,port_outside,0,^func\tslow\tsetup at 7\.6960\tport budget\t0\.500\tin_v\t.*\tport\t0\.7215\t-0\.221\t,$(worst_paths_cases)/good)
	$(call worst_paths_expect,port_inside,0,^func\tslow\tsetup at 7\.6960\tport budget\t0\.300\tin_h\t.*\thclk unchanged\t0\.0000\t0\.300\t,$(worst_paths_cases)/good --port-share 0)
	$(call worst_paths_expect,bound,0,^func\tslow\tsetup at 7\.6960\tcrossing\t4\.000\t.*\tfixed bound\t0\.0000\t4\.000\t3\.279$$,$(worst_paths_cases)/good)
	$(call worst_paths_expect,shift_kept,0,^shift\tslow\tsetup\tSRAM read\t1\.200\t.*\t-\t-\t-\t-$$,$(worst_paths_cases)/good)
	$(call worst_paths_expect,no_run,1,FAIL: no timing folder in,$(worst_paths_cases)/no_such_run)
	$(call worst_paths_expect,no_report,1,FAIL: missing .*func/slow_1p08V_125C/sta\.tsv,$(worst_paths_cases)/no_report)
	$(call worst_paths_expect,no_netlist,1,FAIL: missing .*layout/final\.v,$(worst_paths_cases)/no_netlist)
	$(call worst_paths_expect,short_slack,1,FAIL: .*sta\.tsv:[0-9]+: slack line with 6 fields,$(worst_paths_cases)/short_slack)
	$(call worst_paths_expect,bad_number,1,FAIL: .*.0\.95O200. is not a number,$(worst_paths_cases)/bad_number)
	$(call worst_paths_expect,cut_short,1,FAIL: .*no end line,$(worst_paths_cases)/cut_short)
	$(call worst_paths_expect,unknown_kind,1,FAIL: .*unknown line kind .widths.,$(worst_paths_cases)/unknown_kind)
	$(call worst_paths_expect,worst_off,1,FAIL: .*worst max slack 0\.250000 ns,$(worst_paths_cases)/worst_off)
	$(call worst_paths_expect,no_bound,1,FAIL: path from u_bus\.c_reg.* crosses clocks without a bound,$(worst_paths_cases)/no_bound)
	$(call worst_paths_expect,gate_clock,1,FAIL: clock net clknet_leaf_1_vclk is driven by sg13g2_nand2_1,$(worst_paths_cases)/gate_clock)
	@echo "worst-paths-selftest: every case gave its expected result"
