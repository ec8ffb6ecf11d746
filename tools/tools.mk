# Tool set-up for make

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Print the installed versions, one a line
tool_versions = { $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version; } 2>&1 | grep -v '^$$'

# Synthesize one level: $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,SOURCES)
# gatesyn only warns of a constraint that it could not run (SDC-002) and synthesizes without it,
# so that warning fails the step here.
define synthesize
mkdir -p $(2)
PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) NUM_CORES=$(THREADS) \
	$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(foreach module,$(4),-blackbox $(module)) $(5) \
	> $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; rm -f $(2)/synth.v; exit 1; }
if grep 'SDC-002' $(2)/synth.log; then rm -f $(2)/synth.v; exit 1; fi
endef

# Summarize a synthesis log: its last notes on size and slack
synthesis_summary = grep -E 'FLOW-040|worst slack|ERROR|OUT-012' $(1)/synth.log

# Run the stock flow on the router, with the netlist from synthesis
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and it takes that bound
# only among CTS_ARGS, which replace the stock tree settings. Where a level sets SWC_CTS_MAX_SKEW,
# CTS_ARGS repeat that level's cluster size and buffer distance and add the bound.
laypnr_tree_args = -sink_clustering_size $$(CTS_CLUSTER_SIZE) \
	$$(if $$(CTS_BUF_DISTANCE),-distance_between_buffers $$(CTS_BUF_DISTANCE)) -max_skew $$(SWC_CTS_MAX_SKEW)
# Each stage loads its wire parasitics through LAYER_PARASITICS_FILE, which here also sets laypnr's
# hold repair (layout/stage.tcl). Each level's global routing hook sources SWC_ROUTE_ESTIMATES,
# which makes the estimates follow extraction (layout/route_estimates.tcl).
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) 'CTS_ARGS=$$(if $$(SWC_CTS_MAX_SKEW),$(laypnr_tree_args))' \
	LAYER_PARASITICS_FILE=$(abspath tools/layout/stage.tcl) SWC_ROUTE_ESTIMATES=$(abspath tools/layout/route_estimates.tcl)

# laypnr's repairs also buffer nets that switching neighbours could flip, which no limit of the top
# asks for, so the top's flow turns that off before global placement.
TOP_FLOW_TOOLS = PRE_GLOBAL_PLACE_TCL=$(abspath tools/layout/top_repairs.tcl)

# Prove a netlist equal to the RTL: $(call prove_equal,TOP,NETLIST,STAGES,WORK_DIR,CLOCKS,BLACK_BOXES,SOURCES)
prove_equal = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) NUM_CORES=$(THREADS) \
	tools/equiv.sh $(1) $(2) $(3) $(4) '$(5)' '$(6)' $(7)

# Version of the synthesis tool, which goes into the synthesis stamps
synthesis_version = $(shell $(GATESYN) --version)
