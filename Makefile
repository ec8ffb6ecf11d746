# Screech-SWC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Every tool runs on this many threads
THREADS := 4

include tools/tools.mk

BUILD := build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
PLATFORM_READY := $(PLATFORM_DIR)/.ready
PLATFORM_STAMP := $(BUILD)/platform/inputs.sha
PLATFORM_SOURCES := $(shell find $(FLOW_HOME)/platforms/ihp-sg13g2 -type f | sort) \
	$(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*/RM_IHPSG13_1P_256x64_c2_bm_bist*))

# The package comes first, so that every module can import it
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/swc_pkg.sv $(filter-out $(RTL_DIR)/swc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SLICE_SDC := constraints/swc_slice.sdc
SLICE_SYNTH := $(BUILD)/swc_slice/synth
SLICE_FLOW := $(BUILD)/swc_slice/flow
SLICE_CONFIG ?= flow/swc_slice/config.mk

TOP_SDC := constraints/swc_top.sdc
TOP_SYNTH := $(BUILD)/swc_top/synth
TOP_FLOW := $(BUILD)/swc_top/flow
TOP_CONFIG ?= flow/swc_top/config.mk

# Flow scripts of a level: its own folder and those shared by both levels
flow_files = $(sort $(1) $(shell find flow $(dir $(1)) -type f -not -path 'flow/$(2)/*' -not -name setup_platform.sh))

.PHONY: help setup synth-slice synth-top equiv-slice equiv-top place-slice route-slice final-slice slice-views place-top route-top final-top versions clean FORCE

help:
	@echo "make setup        copy the platform to $(PLATFORM_DIR) without the 512x64 macro"
	@echo "make synth-slice  synthesize swc_slice into $(SLICE_SYNTH)"
	@echo "make synth-top    synthesize swc_top, with swc_slice as a black box, into $(TOP_SYNTH)"
	@echo "make equiv-slice  prove the swc_slice netlist equal to the RTL"
	@echo "make equiv-top    prove the swc_top netlist equal to the RTL, swc_slice as a black box"
	@echo "make place-slice  floorplan and place swc_slice in $(SLICE_FLOW)"
	@echo "make route-slice  build the clock tree of swc_slice and route it"
	@echo "make final-slice  write the final database, DEF, netlist and GDS of swc_slice"
	@echo "make slice-views  write the abstract and timing views of the routed swc_slice"
	@echo "make place-top    floorplan and place swc_top in $(TOP_FLOW)"
	@echo "make route-top    build the clock trees of swc_top and route it"
	@echo "make final-top    fill swc_top and write its final database, DEF, netlist and GDS with the slices"
	@echo "make versions     print the versions of the tools"
	@echo "make clean        remove what these targets built"

versions:
	@$(tool_versions)

# Write a checksum stamp of files and words, and touch it only when that content changes.
# A stage that depends on the stamp is then redone after a change of content, never of dates alone.
define write_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Platform
setup: $(PLATFORM_READY)

$(PLATFORM_STAMP): FORCE
	$(call write_stamp,flow/setup_platform.sh $(PLATFORM_SOURCES),$(PLATFORM_DIR))

$(PLATFORM_READY): $(PLATFORM_STAMP)
	flow/setup_platform.sh $(PLATFORM_DIR)
	touch $@

# Synthesis of the slice
synth-slice: $(SLICE_SYNTH)/synth.v

$(SLICE_SYNTH)/inputs.sha: $(PLATFORM_STAMP) FORCE
	$(call write_stamp,$(RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP),swc_slice $(THREADS) $(synthesis_version))

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha $(PLATFORM_READY)
	@echo "synth-slice: synthesizing swc_slice from $(words $(RTL_FILES)) files"
	rm -rf $(SLICE_SYNTH)/stages $@
	$(call synthesize,swc_slice,$(SLICE_SYNTH),$(SLICE_SDC),,$(RTL_FILES))
	@$(call synthesis_summary,$(SLICE_SYNTH))

# Synthesis of the top, with the slice as a black box
synth-top: $(TOP_SYNTH)/synth.v

$(TOP_SYNTH)/inputs.sha: $(PLATFORM_STAMP) FORCE
	$(call write_stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP),swc_top swc_slice $(THREADS) $(synthesis_version))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha $(PLATFORM_READY)
	@echo "synth-top: synthesizing swc_top from $(words $(RTL_FILES)) files"
	rm -rf $(TOP_SYNTH)/stages $@
	$(call synthesize,swc_top,$(TOP_SYNTH),$(TOP_SDC),swc_slice,$(RTL_FILES))
	@$(call synthesis_summary,$(TOP_SYNTH))

# Equivalence of the synthesized netlists
equiv-slice: $(SLICE_SYNTH)/synth.v
	$(call prove_equal,swc_slice,$<,$(SLICE_SYNTH)/stages,$(BUILD)/swc_slice/equiv,vclk,,$(RTL_FILES))

equiv-top: $(TOP_SYNTH)/synth.v
	$(call prove_equal,swc_top,$<,$(TOP_SYNTH)/stages,$(BUILD)/swc_top/equiv,vclk hclk,swc_slice,$(RTL_FILES))

# Stock flow of one level: $(call run_flow,CONFIG,FOLDER,SDC,NETLIST,TARGETS)
# The netlist and constraints are laid into the results folder, and -o keeps the flow from
# synthesizing them again.
flow_command = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) \
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	WORK_HOME=$(abspath $(2)) \
	RESULTS_DIR=$(abspath $(2))/results \
	LOG_DIR=$(abspath $(2))/logs \
	REPORTS_DIR=$(abspath $(2))/reports \
	OBJECTS_DIR=$(abspath $(2))/objects \
	SDC_FILE=$(abspath $(3)) \
	SWC_SDC_FILE=$(abspath $(3)) \
	SWC_ROOT=$(CURDIR) \
	SYNTH_NETLIST_FILES=$(abspath $(4)) \
	$(FLOW_TOOLS) \
	-o $(abspath $(2))/results/1_2_yosys.v \
	-o $(abspath $(2))/results/1_2_yosys.sdc

define run_flow
@echo "$(2): running the flow for $(5), log in $(2)/flow.log"
rm -rf $(2)/results $(2)/logs $(2)/reports $(2)/objects
mkdir -p $(2)/results
cp $(4) $(2)/results/1_2_yosys.v
cp $(3) $(2)/results/1_2_yosys.sdc
$(call flow_command,$(1),$(2),$(3),$(4)) $(5) > $(2)/flow.log 2>&1 || { tail -n 40 $(2)/flow.log; exit 1; }
endef

# Placement of the slice
place-slice: $(SLICE_FLOW)/results/3_place.odb

$(SLICE_FLOW)/inputs.sha: $(SLICE_SYNTH)/synth.v FORCE
	$(call write_stamp,$(SLICE_SYNTH)/synth.v $(SLICE_SDC) $(call flow_files,$(SLICE_CONFIG),swc_top) tools/tools.mk tools/layout/stage.tcl tools/layout/route_estimates.tcl $(PLATFORM_STAMP),$(SLICE_CONFIG) $(THREADS))

$(SLICE_FLOW)/results/3_place.odb: $(SLICE_FLOW)/inputs.sha
	$(call run_flow,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,place)

# Clock tree and routing of the slice
# Detailed routing starts only from a global route without overflow, which the global
# routing step counts in 5_1_grt_overflow.txt.
route-slice: $(SLICE_FLOW)/results/5_route.odb

$(SLICE_FLOW)/route.sha: $(SLICE_FLOW)/results/3_place.odb FORCE
	$(call write_stamp,$(SLICE_FLOW)/inputs.sha $(SLICE_FLOW)/results/3_place.odb,route $(THREADS))

$(SLICE_FLOW)/results/5_route.odb: $(SLICE_FLOW)/route.sha
	rm -f $(SLICE_FLOW)/results/[456]_* $(SLICE_FLOW)/results/route.guide $(SLICE_FLOW)/logs/[456]_* \
		$(SLICE_FLOW)/reports/[456]_* $(SLICE_FLOW)/reports/congestion*
	$(call resume_flow,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,do-cts do-5_1_grt,global_route)
	@overflow=$(SLICE_FLOW)/reports/5_1_grt_overflow.txt; \
	if ! grep -qx 'gcells over capacity: 0' $$overflow; then \
		echo "route-slice: global route not clean: $$(cat $$overflow 2>&1), see $(SLICE_FLOW)/reports/congestion_final.rpt"; exit 1; fi
	@echo "route-slice: global route has no overflow"
	$(call resume_flow,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	@test -f $(SLICE_FLOW)/reports/5_route_drc.rpt || { echo "route-slice: no router DRC report"; exit 1; }
	@grep -h 'violation type' $(SLICE_FLOW)/reports/5_route_drc.rpt | sort | uniq -c | sed 's/^/route-slice: router DRC /' || echo "route-slice: router DRC clean"

# Final database, DEF, netlist and GDS of the slice
# The GDS is streamed from the final DEF with the cells' and SRAM's layouts. The merge goes on
# past a cell without layout or an orphan cell, so its log must report neither. The SRAM's
# empty placeholder cells are allowed by the platform and only warned of.
SLICE_FINAL := $(addprefix $(SLICE_FLOW)/results/6_final.,odb def v)

final-slice: $(SLICE_FLOW)/results/6_final.gds $(SLICE_FINAL)

$(SLICE_FLOW)/final.sha: $(SLICE_FLOW)/results/5_route.odb FORCE
	$(call write_stamp,$(SLICE_FLOW)/route.sha $(SLICE_FLOW)/results/5_route.odb,final $(THREADS))

$(SLICE_FLOW)/results/6_final.gds: $(SLICE_FLOW)/final.sha
	rm -f $(SLICE_FLOW)/results/6_* $(SLICE_FLOW)/logs/6_* $(SLICE_FLOW)/reports/6_*
	$(call resume_flow,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v,do-finish do-gds,final)
	@if grep '\[ERROR\]' $(SLICE_FLOW)/logs/6_1_merge.log || ! grep -q 'No orphan cells in the final layout' $(SLICE_FLOW)/logs/6_1_merge.log; then \
		echo "final-slice: the GDS merge left cells without layout"; rm -f $@; exit 1; fi
	@echo "final-slice: $@ written"

$(SLICE_FINAL): $(SLICE_FLOW)/results/6_final.gds
	@test -s $@ || { echo "final-slice: $@ is missing"; exit 1; }

# Views of the routed slice for the top
# Each corner's view is written in a session of its own, since a session with several corners
# gives every view the slow clock-to-output.
SLICE_VIEWS := $(SLICE_FLOW)/views/swc_slice.lef

slice-views: $(SLICE_VIEWS)

$(SLICE_VIEWS): $(SLICE_FLOW)/results/6_final.odb flow/swc_slice/views.tcl
	@echo "slice-views: writing the abstract and one timing view a corner from the routed slice"
	rm -rf $(SLICE_FLOW)/views
	for corner in slow typ fast; do \
		$(call flow_command,$(SLICE_CONFIG),$(SLICE_FLOW),$(SLICE_SDC),$(SLICE_SYNTH)/synth.v) \
			CORNERS=$$corner RUN_SCRIPT=$(abspath flow/swc_slice/views.tcl) VIEWS_SOURCE=6_final \
			VIEWS_DIR=$(abspath $(SLICE_FLOW))/views RUN_LOG_NAME_STEM=views_$$corner run \
			> $(SLICE_FLOW)/views_$$corner.log 2>&1 || { tail -n 40 $(SLICE_FLOW)/views_$$corner.log; exit 1; }; \
	done

# Placement of the top, with the slice as a placed macro
place-top: $(TOP_FLOW)/results/3_place.odb

$(TOP_FLOW)/inputs.sha: $(TOP_SYNTH)/synth.v $(SLICE_VIEWS) FORCE
	$(call write_stamp,$(TOP_SYNTH)/synth.v $(TOP_SDC) $(SLICE_FLOW)/views/* $(call flow_files,$(TOP_CONFIG),swc_slice) tools/tools.mk tools/layout/stage.tcl tools/layout/route_estimates.tcl tools/layout/top_repairs.tcl $(PLATFORM_STAMP),$(TOP_CONFIG) $(THREADS))

$(TOP_FLOW)/results/3_place.odb: $(TOP_FLOW)/inputs.sha
	$(call run_flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v,$(TOP_FLOW_TOOLS) SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views place)

# Later stages of a level's flow, from its results folder: $(call resume_flow,CONFIG,FOLDER,SDC,NETLIST,TARGETS,LOG)
define resume_flow
@echo "$(2): running the flow for $(lastword $(5)), log in $(2)/$(6).log"
$(call flow_command,$(1),$(2),$(3),$(4)) $(5) > $(2)/$(6).log 2>&1 || { tail -n 40 $(2)/$(6).log; exit 1; }
endef

# Clock trees and routing of the top
route-top: $(TOP_FLOW)/results/5_route.odb

$(TOP_FLOW)/route.sha: $(TOP_FLOW)/results/3_place.odb FORCE
	$(call write_stamp,$(TOP_FLOW)/inputs.sha $(TOP_FLOW)/results/3_place.odb,route $(THREADS))

# Detailed routing starts only from a global route in which no gcell edge holds more wires than it
# has tracks. The last global route, after the repairs, decides.
$(TOP_FLOW)/results/5_route.odb: $(TOP_FLOW)/route.sha
	rm -f $(TOP_FLOW)/results/[456]_* $(TOP_FLOW)/results/route.guide $(TOP_FLOW)/logs/[456]_* \
		$(TOP_FLOW)/reports/[456]_* $(TOP_FLOW)/reports/congestion*
	$(call resume_flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v,$(TOP_FLOW_TOOLS) SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views do-cts do-5_1_grt,global_route)
	@log=$(TOP_FLOW)/logs/5_1_grt.log; \
	last=$$(sed -n '/post_global_route.tcl/,$$p' $$log); \
	if [ -z "$$last" ]; then echo "route-top: no last global route in $$log"; exit 1; fi; \
	if echo "$$last" | grep -E 'more wires than free tracks|GRT-0116'; then echo "route-top: global route overflows"; exit 1; fi; \
	echo "route-top: global route without overflow"; echo "$$last" | grep -E 'GRT-9010' | sed 's/^/route-top: /' || true
	$(call resume_flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v,$(TOP_FLOW_TOOLS) SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	@test -f $(TOP_FLOW)/reports/5_route_drc.rpt || { echo "route-top: no router DRC report"; exit 1; }
	@grep -h 'violation type' $(TOP_FLOW)/reports/5_route_drc.rpt | sort | uniq -c | sed 's/^/route-top: router DRC /' || echo "route-top: router DRC clean"

# Final database and GDS of the top, with the routed slice merged in
SLICE_FINAL_GDS := $(SLICE_FLOW)/results/6_final.gds
TOP_FINAL := $(addprefix $(TOP_FLOW)/results/6_final.,odb def v)

final-top: $(TOP_FLOW)/results/6_final.gds $(TOP_FINAL)

$(TOP_FLOW)/final.sha: $(TOP_FLOW)/results/5_route.odb $(SLICE_FINAL_GDS) FORCE
	$(call write_stamp,$(TOP_FLOW)/route.sha $(TOP_FLOW)/results/5_route.odb $(SLICE_FINAL_GDS),final $(THREADS))

# The merge only reports a cell without layout, and goes on, so its log must name none and must
# reach its last check. The SRAM's empty bit-cell views are allowed by the platform.
$(TOP_FLOW)/results/6_final.gds: $(TOP_FLOW)/final.sha
	rm -f $(TOP_FLOW)/results/6_* $(TOP_FLOW)/logs/6_* $(TOP_FLOW)/reports/6_*
	$(call resume_flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v,$(TOP_FLOW_TOOLS) SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views SWC_SLICE_GDS=$(abspath $(SLICE_FINAL_GDS)) do-finish do-gds,final)
	@if grep '\[ERROR\]' $(TOP_FLOW)/logs/6_1_merge.log || ! grep -q 'No orphan cells in the final layout' $(TOP_FLOW)/logs/6_1_merge.log; then \
		echo "final-top: the GDS merge left cells without layout"; rm -f $@; exit 1; fi
	@echo "final-top: $@ written with $(SLICE_FINAL_GDS) merged"

$(TOP_FINAL): $(TOP_FLOW)/results/6_final.gds
	@test -s $@ || { echo "final-top: $@ is missing"; exit 1; }

clean:
	rm -rf $(BUILD)/platform $(SLICE_SYNTH) $(SLICE_FLOW) $(TOP_SYNTH) $(TOP_FLOW) $(BUILD)/swc_slice/equiv $(BUILD)/swc_top/equiv

# Targets of the testbench, the protocol models, sign-off and CI come from fragments in their own folders
-include $(wildcard eco/*.mk tb/*.mk model/*.mk murphi/*.mk signoff/*.mk scripts/*.mk tools/*/*.mk .ci/*.mk)
