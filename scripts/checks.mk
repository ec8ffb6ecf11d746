# Checks of the placed levels

include tools/checks.mk

CHECK_THREADS := 2
CHECKS := $(BUILD)/checks
CHECK_MODES := flow func shift
CHECK_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_GLOBAL_PLACE_TCL
CHECK_CASES := tests/cases/layout
SLICE_CHECKS := $(CHECKS)/swc_slice
TOP_CHECKS := $(CHECKS)/swc_top
TOP_FLOW_OPTIONS := SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views

# Views of the platform, read when the recipe runs
PLATFORM_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef))

.PHONY: check-placed-slice check-placed-top check-floorplan-slice check-floorplan-top check-selftest

# Run a script in the flow set-up of a level, with its log in a folder of the checks:
# $(call flow_script,CONFIG,FLOW,SDC,NETLIST,OPTIONS,SCRIPT,FOLDER,LOG)
flow_script = $(call flow_command,$(1),$(2),$(3),$(4)) $(5) NUM_CORES=$(CHECK_THREADS) \
	LOG_DIR=$(abspath $(7)) RUN_SCRIPT=$(abspath $(6)) RUN_LOG_NAME_STEM=$(8) run

# Write a stage database of a level as DEF, with the flow settings beside it:
# $(call export_layout,CONFIG,FLOW,SDC,NETLIST,OPTIONS,STAGE)
define export_layout
@mkdir -p $(@D)
@echo "export: $(6) of $(2) to $@"
@EXPORT_DATABASE=$(abspath $(2))/results/$(6).odb EXPORT_DEF=$(abspath $@) \
	EXPORT_SETTINGS='$(CHECK_SETTINGS)' EXPORT_SETTINGS_FILE=$(abspath $(@D))/settings.txt \
	$(call flow_script,$(1),$(2),$(3),$(4),$(5),scripts/export_layout.tcl,$(@D),export_$(6)) > /dev/null \
	|| { tail -n 20 $(@D)/export_$(6).log; exit 1; }
endef

# Check a placed database in the flow set-up of its level:
# $(call check_placed,CONFIG,FLOW,SDC,NETLIST,OPTIONS,FOLDER)
define check_placed
@mkdir -p $(6)
@echo "check-placed: $(2)/results/3_place.odb, log in $(6)/check_placed.log"
@CHECK_DESIGN=$(abspath $(2))/results/3_place.odb CHECK_MODES='$(CHECK_MODES)' CHECK_LOGS=$(abspath $(2))/logs \
	$(call flow_script,$(1),$(2),$(3),$(4),$(5),scripts/check_placed.tcl,$(6),check_placed) \
	| grep -E '^(check-placed|Error|\[ERROR)'
endef

# Placed slice
check-placed-slice: $(SLICE_FLOW)/results/3_place.odb
	$(call check_placed,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,,$(SLICE_CHECKS))

$(SLICE_CHECKS)/3_place.def: $(SLICE_FLOW)/results/3_place.odb
	$(call export_layout,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,,3_place)

$(SLICE_CHECKS)/2_floorplan.def: $(SLICE_FLOW)/results/3_place.odb
	$(call export_layout,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,,2_floorplan)

check-floorplan-slice: $(SLICE_CHECKS)/3_place.def $(SLICE_CHECKS)/2_floorplan.def
	@python3 scripts/check_floorplan.py --level slice --placed $(SLICE_CHECKS)/3_place.def \
		--floorplan $(SLICE_CHECKS)/2_floorplan.def $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
		--settings $(SLICE_CHECKS)/settings.txt --log-dir $(SLICE_FLOW)/logs \
		--netlist $(SLICE_SYNTH)/synth.v --netlist $(SLICE_FLOW)/results/1_2_yosys.v

# Placed top
check-placed-top: $(TOP_FLOW)/results/3_place.odb
	$(call check_placed,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v,$(TOP_FLOW_OPTIONS),$(TOP_CHECKS))

$(TOP_CHECKS)/3_place.def: $(TOP_FLOW)/results/3_place.odb
	$(call export_layout,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v,$(TOP_FLOW_OPTIONS),3_place)

check-floorplan-top: $(TOP_CHECKS)/3_place.def
	@python3 scripts/check_floorplan.py --level top --placed $(TOP_CHECKS)/3_place.def \
		$(foreach lef,$(PLATFORM_LEFS) $(SLICE_VIEWS),--lef $(lef)) \
		--settings $(TOP_CHECKS)/settings.txt --log-dir $(TOP_FLOW)/logs \
		--netlist $(TOP_SYNTH)/synth.v --netlist $(TOP_FLOW)/results/1_2_yosys.v

# Self-test on small cases: each case must give its exit status and show its finding.
# $(call expect,NAME,STATUS,PATTERN,COMMAND)
define expect
@echo "check-selftest: $(1), expecting exit $(2)"
@$(4) > $(CHECKS)/selftest/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -E '$(3)' $(CHECKS)/selftest/$(1).out; then \
		cat $(CHECKS)/selftest/$(1).out; \
		echo "check-selftest: $(1) gave exit $$status, or no line matches '$(3)'"; exit 1; \
	fi
endef

CASE_LEFS = $(foreach lef,sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist,$(PLATFORM_DIR)/lef/$(lef).lef)
CASE_LIBS = $(foreach lib,sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist,$(PLATFORM_DIR)/lib/$(lib)_slow_1p08V_125C.lib)
floorplan_case = python3 scripts/check_floorplan.py $(foreach lef,$(CASE_LEFS),--lef $(lef))
slice_case = $(floorplan_case) --level slice --lef $(CHECK_CASES)/slice_abstract.lef --netlist $(CHECK_CASES)/clean_netlist.v
top_case = $(floorplan_case) --level top --lef $(CHECK_CASES)/slice_abstract.lef --netlist $(CHECK_CASES)/clean_netlist.v \
	--settings $(CHECK_CASES)/top.settings
placed_case = CHECK_LEFS='$(CASE_LEFS)' CHECK_LIBS='$(CASE_LIBS)' CHECK_MODES=flow \
	CHECK_DESIGN=$(CHECK_CASES)/placed_$(1).def CHECK_SDC=$(CHECK_CASES)/placed_$(2).sdc $(3) \
	$(LAYOUT_TCL) scripts/check_placed.tcl

check-selftest: $(PLATFORM_READY)
	@rm -rf $(CHECKS)/selftest
	@mkdir -p $(CHECKS)/selftest/logs $(CHECKS)/selftest/no_logs
	@cp $(CHECK_CASES)/unmatched_warning.txt $(CHECKS)/selftest/logs/3_3_place_gp.log
	$(call expect,slice_good,0,: PASS$$,$(slice_case) --placed $(CHECK_CASES)/slice_good.def \
		--floorplan $(CHECK_CASES)/slice_good.def --settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_unstitched,0,NOT JUDGED +scan chains,$(slice_case) --placed $(CHECK_CASES)/slice_unstitched.def \
		--floorplan $(CHECK_CASES)/slice_good.def --settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_utilization,1,FAIL +utilization,$(slice_case) --placed $(CHECK_CASES)/slice_good.def \
		--floorplan $(CHECK_CASES)/slice_utilization.def --settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_no_floorplan,1,FAIL +utilization +cannot measure,$(slice_case) \
		--placed $(CHECK_CASES)/slice_good.def --floorplan $(CHECKS)/selftest/missing.def \
		--settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_pins,1,FAIL +pin sides .*rsp_ok east,$(slice_case) --placed $(CHECK_CASES)/slice_pins.def \
		--floorplan $(CHECK_CASES)/slice_good.def --settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_orientation,1,FAIL +macro column .*M.0.1. is N,$(slice_case) \
		--placed $(CHECK_CASES)/slice_orientation.def --floorplan $(CHECK_CASES)/slice_good.def \
		--settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_macros,1,FAIL +macros +5 ,$(slice_case) --placed $(CHECK_CASES)/slice_macros.def \
		--floorplan $(CHECK_CASES)/slice_good.def --settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_withdrawn,1,FAIL +macros .*in withdrawn_macro.v,$(slice_case) \
		--placed $(CHECK_CASES)/slice_good.def --floorplan $(CHECK_CASES)/slice_good.def \
		--settings $(CHECK_CASES)/slice.settings --netlist $(CHECK_CASES)/withdrawn_macro.v)
	$(call expect,slice_chain,1,FAIL +scan chains .*scan_in\[1\] stops,$(slice_case) \
		--placed $(CHECK_CASES)/slice_chain.def --floorplan $(CHECK_CASES)/slice_good.def \
		--settings $(CHECK_CASES)/slice.settings)
	$(call expect,slice_claimed,1,FAIL +scan chains +not stitched,$(slice_case) \
		--placed $(CHECK_CASES)/slice_unstitched.def --floorplan $(CHECK_CASES)/slice_good.def \
		--settings $(CHECK_CASES)/slice_stitched.settings)
	$(call expect,slice_layer,1,FAIL +routing layers +settings Metal2 to TopMetal2,$(slice_case) \
		--placed $(CHECK_CASES)/slice_good.def --floorplan $(CHECK_CASES)/slice_good.def \
		--settings $(CHECK_CASES)/slice_layer.settings)
	$(call expect,slice_grid,1,FAIL +grid layers,$(slice_case) --placed $(CHECK_CASES)/slice_grid.def \
		--floorplan $(CHECK_CASES)/slice_good.def --settings $(CHECK_CASES)/slice.settings)
	$(call expect,top_good,0,: PASS$$,$(top_case) --placed $(CHECK_CASES)/top_good.def)
	$(call expect,top_outline,1,FAIL +die ratio,$(top_case) --placed $(CHECK_CASES)/top_outline.def)
	$(call expect,top_channels,1,FAIL +slice channels +40.00,$(top_case) --placed $(CHECK_CASES)/top_outline.def)
	$(call expect,top_keepout,1,FAIL +keep-out free +x .*: 1 cells. 2 wire shapes,$(top_case) \
		--placed $(CHECK_CASES)/top_keepout.def)
	$(call expect,top_blockage,1,FAIL +keep-out blocked .*open: TopMetal2,$(top_case) \
		--placed $(CHECK_CASES)/top_blockage.def)
	$(call expect,top_pins,1,FAIL +pin sides .*rf_valid east,$(top_case) --placed $(CHECK_CASES)/top_pins.def)
	$(call expect,top_lanes,1,FAIL +pin sides .*lane 0 are not over slice 0,$(top_case) \
		--placed $(CHECK_CASES)/top_pins.def)
	$(call expect,top_orientation,1,FAIL +macro orientation .*u_slice2 is FS,$(top_case) \
		--placed $(CHECK_CASES)/top_orientation.def)
	$(call expect,top_scan,1,FAIL +slice scan chains .*scan_in\[4\] ends at scan_out\[5\],$(top_case) \
		--placed $(CHECK_CASES)/top_scan.def)
	$(call expect,top_response,1,FAIL +response flops .*ahb_hresp from u_ahb_regs.ahb_hresp_reg at 6[0-9][0-9],$(top_case) \
		--placed $(CHECK_CASES)/top_response.def)
	$(call expect,top_chain_length,0,: PASS$$,$(top_case) --placed $(CHECK_CASES)/top_good.def \
		--chain-length 0=2 --chain-length 1=4)
	$(call expect,top_chain_longer,1,FAIL +top scan chains .*chain 0 holds 2 flops. not 3,$(top_case) \
		--placed $(CHECK_CASES)/top_good.def --chain-length 0=3 --chain-length 1=4)
	$(call expect,placed_good,0,: PASS$$,$(call placed_case,good,good,))
	$(call expect,placed_unconstrained,1,: 1 unconstrained endpoints,$(call placed_case,good,unconstrained,))
	$(call expect,placed_unmatched,1,get_ports d_spare,$(call placed_case,good,unmatched,))
	$(call expect,placed_log,1,3_3_place_gp.log:1: .*rsp_spare,$(call placed_case,good,good,CHECK_LOGS=$(CHECKS)/selftest/logs))
	$(call expect,placed_no_logs,1,no flow logs,$(call placed_case,good,good,CHECK_LOGS=$(CHECKS)/selftest/no_logs))
	$(call expect,placed_macro,1,u_sram has an edge at 150.0030,$(call placed_case,macro,good,))
	$(call expect,placed_overlap,1,u_sram overlaps u_sram_extra,$(call placed_case,macro,good,))
	$(call expect,placed_outside,1,u_sram at .* lies outside the core,$(call placed_case,macro,good,))
	$(call expect,placed_supply,1,u_sram/VDDARRAY! is not connected,$(call placed_case,supply,good,))
	@echo "check-selftest: every case gave its expected result"
