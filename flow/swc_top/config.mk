# Screech-SWC top level

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Design
export DESIGN_NAME = swc_top
export DESIGN_NICKNAME = swc_top
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(REPO_DIR)/build/platform/ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/swc_top/synth/synth.v
export SDC_FILE ?= $(REPO_DIR)/constraints/swc_top.sdc

# Macros and corners
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SWC_SLICE_VIEWS ?= $(REPO_DIR)/build/swc_slice/flow/views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef \
                         $(SWC_SLICE_VIEWS)/swc_slice.lef
SWC_SLICE_GDS ?= $(REPO_DIR)/build/swc_slice/flow/results/6_final.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds \
                        $(SWC_SLICE_GDS)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                              $(SWC_SLICE_VIEWS)/swc_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                              $(SWC_SLICE_VIEWS)/swc_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/lanes.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export SWC_CTS_MAX_SKEW = 0.10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_detail_route.tcl
# Fill cells, widest first. The top's core is mostly empty rows around the slices, and the kit's
# extra DRC rules, which run at the top since it has fewer than 10,000 cells, read it flat on one
# core a part: with the two narrow fillers alone (693,261 of 0.96 um, 5.5 million contacts) two
# parts had not finished after 180 minutes; with the 8 and 4 site fillers first the whole DRC took
# 29 minutes. Fillers have no leakage in the kit's Liberty. No decap cells
# (they break M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
