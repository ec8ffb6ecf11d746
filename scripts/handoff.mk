# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := swc_slice swc_top
HANDOFF_MODES := func shift
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: handoff handoff-check

# Release
# The views are those of the release that the working tree builds. Releases 1.0 and 1.1 are handed
# off from builds of their own commits (make rebuild-release).
override HANDOFF_RELEASE := 1.4

handoff_top_flow = $(TOP_FLOW)
handoff_top_constraints = $(TOP_SDC)
handoff_top_synth = $(TOP_SYNTH)/synth.v
handoff_top_chain = $(TOP_SYNTH)/inputs.sha $(addprefix $(TOP_FLOW)/,inputs.sha route.sha final.sha)
# The two response outputs come from flops, and the read check times them
handoff_top_outputs = ahb_hreadyout ahb_hresp

# Capacitance of each corner against the flow's rules, as in the sign-off's parasitics
rc_scale_slow := 1.12
rc_scale_typ := 1.0
rc_scale_fast := 0.88

# Kit views
handoff_sram := RM_IHPSG13_1P_256x64_c2_bm_bist
handoff_kit_lefs := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(handoff_sram).lef)
handoff_kit_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(handoff_sram)_slow_1p08V_125C.lib
handoff_kit_libs_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(handoff_sram)_typ_1p20V_25C.lib
handoff_kit_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(handoff_sram)_fast_1p32V_m55C.lib

# Levels
# The top's layout is read with the slice abstract that it was built with. Its timing views take
# the slice's hand-off views of the same corner.
handoff_flow_swc_slice := $(SLICE_FLOW)
handoff_config_swc_slice := $(SLICE_CONFIG)
handoff_constraints_swc_slice := $(SLICE_SDC)
handoff_synth_swc_slice := $(SLICE_SYNTH)/synth.v
handoff_lefs_swc_slice := $(handoff_kit_lefs)
handoff_macro_libs_swc_slice =
handoff_flow_args_swc_slice :=

handoff_flow_swc_top := $(handoff_top_flow)
handoff_config_swc_top := $(TOP_CONFIG)
handoff_constraints_swc_top := $(handoff_top_constraints)
handoff_synth_swc_top := $(handoff_top_synth)
handoff_lefs_swc_top := $(handoff_kit_lefs) $(SLICE_FLOW)/views/swc_slice.lef
handoff_macro_libs_swc_top = $(HANDOFF)/swc_slice_$(1).lib
handoff_flow_args_swc_top := $(TOP_FLOW_TOOLS) SWC_SLICE_VIEWS=$(abspath $(HANDOFF)) \
	'ADDITIONAL_TYP_LIBS=$(abspath $(PLATFORM_DIR))/lib/$(handoff_sram)_typ_1p20V_25C.lib $(abspath $(HANDOFF))/swc_slice_typ.lib'

# Parasitics of a level at a corner
handoff_spef = $(HANDOFF_WORK)/$(1)_$(2).spef

# Delivered files of a level
handoff_files = $(addprefix $(HANDOFF)/$(1),.gds .lef .v $(foreach corner,slow typ fast,_$(corner).lib) \
	$(foreach corner,slow typ fast,_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

define handoff_level
# Stamp of the build that the views of $(1) come from
$(HANDOFF_WORK)/$(1).sha: FORCE
	$$(call write_stamp,$(addprefix $(handoff_flow_$(1))/results/6_final.,odb def v gds sdc) $(handoff_flow_$(1))/final.sha \
		$(filter-out $(handoff_kit_lefs),$(handoff_lefs_$(1))) $(handoff_constraints_$(1)) $(PLATFORM_STAMP),$(1) $(THREADS) $(rc_scale_slow) $(rc_scale_fast))

# Parasitics at each corner
$(foreach corner,slow typ fast,$(call handoff_spef,$(1),$(corner))): $(call handoff_spef,$(1),%): $(HANDOFF_WORK)/$(1).sha scripts/handoff_spef.tcl
	@echo "handoff: extracting $(1) at $$*, log in $(HANDOFF_WORK)/$(1)_spef_$$*.log"
	HANDOFF_LEFS='$(handoff_lefs_$(1))' HANDOFF_DEF=$(handoff_flow_$(1))/results/6_final.def \
		HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_RC_SCALE=$$(rc_scale_$$*) HANDOFF_SPEF=$$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_spef.tcl \
		> $(HANDOFF_WORK)/$(1)_spef_$$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_spef_$$*.log; exit 1; }
	@grep -h 'RCX-0045' $(HANDOFF_WORK)/$(1)_spef_$$*.log | sed 's/^/handoff: /'

# Timing views, a session for each corner, and the abstract from the slow session
$(HANDOFF)/$(1)_slow.lib $(HANDOFF)/$(1).lef &: $(HANDOFF_WORK)/$(1).sha $(call handoff_spef,$(1),slow) \
		$(call handoff_macro_libs_$(1),slow) scripts/handoff_views.tcl
	$$(call handoff_views,$(1),slow)

$(foreach corner,typ fast,$(HANDOFF)/$(1)_$(corner).lib): $(HANDOFF)/$(1)_%.lib: $(HANDOFF_WORK)/$(1).sha \
		$(call handoff_spef,$(1),%) $(call handoff_macro_libs_$(1),%) scripts/handoff_views.tcl
	$$(call handoff_views,$(1),$$*)

# Constraints of each mode
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).sha \
		$(call handoff_spef,$(1),slow) $(call handoff_spef,$(1),fast) \
		$(call handoff_macro_libs_$(1),slow) $(call handoff_macro_libs_$(1),fast) scripts/handoff_sdc.tcl
	@echo "handoff: resolving $(handoff_constraints_$(1)) in mode $$*, log in $(HANDOFF_WORK)/$(1)_sdc_$$*.log"
	HANDOFF_LEFS='$(handoff_lefs_$(1))' HANDOFF_DEF=$(handoff_flow_$(1))/results/6_final.def \
		HANDOFF_LIBS_slow='$(handoff_kit_libs_slow) $(call handoff_macro_libs_$(1),slow)' \
		HANDOFF_LIBS_fast='$(handoff_kit_libs_fast) $(call handoff_macro_libs_$(1),fast)' \
		HANDOFF_SPEF_slow=$(call handoff_spef,$(1),slow) HANDOFF_SPEF_fast=$(call handoff_spef,$(1),fast) \
		HANDOFF_CONSTRAINTS=$(handoff_constraints_$(1)) HANDOFF_MODE=$$* HANDOFF_OUT=$$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/$(1)_sdc_$$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_sdc_$$*.log; exit 1; }

# Layout, netlist and parasitics
$(foreach corner,slow typ fast,$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1)_%.spef: $(call handoff_spef,$(1),%)
	cp $$< $$@

$(HANDOFF)/$(1).gds: $(HANDOFF_WORK)/$(1).sha
	cp $(handoff_flow_$(1))/results/6_final.gds $$@

$(HANDOFF)/$(1).v: $(HANDOFF_WORK)/$(1).sha scripts/handoff_netlist.tcl
	@echo "handoff: writing the netlist of $(1) from its DEF, log in $(HANDOFF_WORK)/$(1)_netlist.log"
	HANDOFF_LEFS='$(handoff_lefs_$(1))' HANDOFF_DEF=$(handoff_flow_$(1))/results/6_final.def HANDOFF_NETLIST=$$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_netlist.tcl \
		> $(HANDOFF_WORK)/$(1)_netlist.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_netlist.log; exit 1; }
	@grep -h '^handoff_netlist: .* keeps' $(HANDOFF_WORK)/$(1)_netlist.log
endef

# Timing view of a level at a corner: $(call handoff_views,LEVEL,CORNER)
define handoff_views
@echo "handoff: writing the $(2) timing view of $(1), log in $(HANDOFF_WORK)/$(1)_views_$(2).log"
$(call flow_command,$(handoff_config_$(1)),$(handoff_flow_$(1)),$(handoff_constraints_$(1)),$(handoff_synth_$(1))) \
	$(handoff_flow_args_$(1)) CORNERS=$(2) RUN_SCRIPT=$(abspath scripts/handoff_views.tcl) VIEWS_SOURCE=6_final \
	VIEWS_DIR=$(abspath $(HANDOFF)) VIEWS_WORK=$(abspath $(HANDOFF_WORK)) \
	VIEWS_SPEF=$(abspath $(call handoff_spef,$(1),$(2))) LOG_DIR=$(abspath $(HANDOFF_WORK)) \
	RUN_LOG_NAME_STEM=$(1)_views_$(2) run > $(HANDOFF_WORK)/$(1)_views_$(2).out 2>&1 || \
	{ tail -n 20 $(HANDOFF_WORK)/$(1)_views_$(2).out; exit 1; }
@grep -q 'views: wrote .*$(1)_$(2).lib' $(HANDOFF_WORK)/$(1)_views_$(2).log || \
	{ echo "handoff: the $(2) session of $(1) wrote no view"; tail -n 20 $(HANDOFF_WORK)/$(1)_views_$(2).log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Manifest
handoff_source = $(handoff_flow_$(1))/results/6_final.$(2)
handoff_entries = $(foreach level,$(HANDOFF_LEVELS), \
	--entry $(HANDOFF)/$(level).gds $(level) GDS - $(call handoff_source,$(level),gds) 'macro layouts merged' \
	--entry $(HANDOFF)/$(level).lef $(level) LEF - $(call handoff_source,$(level),odb) 'abstract' \
	--entry $(HANDOFF)/$(level).v $(level) netlist - $(call handoff_source,$(level),def) 'routed, with antenna diodes, without fill and taps' \
	$(foreach corner,slow typ fast,--entry $(HANDOFF)/$(level)_$(corner).lib $(level) Liberty $(corner) \
		$(call handoff_source,$(level),odb) 'session with this corner alone and its parasitics') \
	$(foreach corner,slow typ fast,--entry $(HANDOFF)/$(level)_$(corner).spef $(level) SPEF $(corner) \
		$(call handoff_source,$(level),def) 'capacitance x$(rc_scale_$(corner)) of the flow rules') \
	$(foreach mode,$(HANDOFF_MODES),--entry $(HANDOFF)/$(level)_$(mode).sdc $(level) SDC $(mode) \
		$(handoff_constraints_$(level)) 'SIGNOFF_MODE=$(mode) resolved; port budgets from the register nearest the mean clock arrival at slow and fast'))

# The views are made one session at a time, each on $(THREADS) threads
.NOTPARALLEL: $(HANDOFF)/manifest.csv

$(HANDOFF)/manifest.csv: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow typ fast,$(call handoff_spef,$(level),$(corner)))) \
		$(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --out $@ --release $(HANDOFF_RELEASE) \
		$(foreach level,$(HANDOFF_LEVELS),--stamp $(level) $(handoff_flow_$(level))/final.sha) \
		$(foreach stamp,$(PLATFORM_STAMP) $(SLICE_SYNTH)/inputs.sha $(addprefix $(SLICE_FLOW)/,inputs.sha route.sha final.sha),--chain swc_slice $(stamp)) \
		$(foreach stamp,$(PLATFORM_STAMP) $(handoff_top_chain),--chain swc_top $(stamp)) \
		$(handoff_entries)

# Hand off what is built. The views come from the final layouts in the build folders as they
# stand, without remaking them, because a fresh checkout dates every script after the build and
# make would redo the slice's views and all that follows. The manifest names the build of each
# level and marks it stale where a stage's recorded inputs have changed. Run make final-top before
# handing off a stale build.
handoff: $(HANDOFF)/manifest.csv
	@find $(HANDOFF) -mindepth 1 -maxdepth 1 -not -name work -not -name manifest.csv \
		$(foreach file,$(HANDOFF_FILES),-not -name $(notdir $(file))) -print -exec rm -rf {} + | sed 's/^/handoff: removed stale /'
	@cmp -s $(HANDOFF)/swc_slice.lef $(SLICE_FLOW)/views/swc_slice.lef || \
		echo "handoff: note: $(HANDOFF)/swc_slice.lef differs from the abstract that the top was built with"
	@echo "handoff: release $(HANDOFF_RELEASE), top from $(handoff_flow_swc_top), $(words $(HANDOFF_FILES)) views and manifest.csv in $(HANDOFF)"

# Read every view, in the tools that an integrator uses, and time each level at every corner in
# both modes
handoff-check:
	@echo "handoff-check: reading the views of release $(HANDOFF_RELEASE) in $(HANDOFF)"
	$(PYTHON_EXE) scripts/handoff_check.py --folder $(HANDOFF) --work $(HANDOFF_WORK)/check --threads $(THREADS) \
		--release $(HANDOFF_RELEASE) --outputs swc_top $(handoff_top_outputs) \
		--kit-lefs $(handoff_kit_lefs) \
		$(foreach corner,slow typ fast,--kit-libs $(corner) $(handoff_kit_libs_$(corner)))
