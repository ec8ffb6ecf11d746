# Screech-SWC slice

SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

# Design
export DESIGN_NAME = swc_slice
export DESIGN_NICKNAME = swc_slice
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/swc_slice/synth/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/swc_slice.sdc

# Macros and corners
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export MAKE_TRACKS = $(SLICE_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(SLICE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(SLICE_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/post_detail_place.tcl

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
# The buffer distance holds inside the bands. Across the SRAM pairs, which have no rows, the
# tree's cells stand up to about 380 um apart.
export CTS_BUF_DISTANCE = 160
# Bound the skew of the tree, in ns, so that the registers on port paths stay near the mean
# clock arrival that the port budgets count from
export SWC_CTS_MAX_SKEW = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/post_cts.tcl

# The SRAM inputs ask for up to 0.34 ns of hold at the fast corner, and routing moves it, so
# hold repair keeps 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/post_global_route.tcl

# Detailed route and fill
# Decap cells are left out, because they break rule M1.b next to routed Metal1.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
