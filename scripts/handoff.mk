# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# Collect GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level. The top's
# abstract and timing views are written a corner at a time, like the slice's.
handoff: final-slice slice-views final-top
	@echo "handoff: collecting the views in $(HANDOFF)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/swc_slice $(HANDOFF)/swc_top
	cp $(SLICE_FLOW)/views/swc_slice.lef $(SLICE_FLOW)/views/swc_slice_*.lib $(HANDOFF)/swc_slice/
	for level in swc_slice swc_top; do \
		for suffix in gds v spef sdc; do \
			cp $(BUILD)/$$level/flow/results/6_final.$$suffix $(HANDOFF)/$$level/$$level.$$suffix || exit 1; \
		done; \
	done
	for corner in slow typ fast; do \
		$(call flow_command,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SDC),$(TOP_SYNTH)/synth.v) \
			$(TOP_FLOW_TOOLS) SWC_SLICE_VIEWS=$(abspath $(SLICE_FLOW))/views \
			CORNERS=$$corner RUN_SCRIPT=$(abspath scripts/handoff_views.tcl) VIEWS_SOURCE=6_final \
			VIEWS_DIR=$(abspath $(HANDOFF))/swc_top RUN_LOG_NAME_STEM=handoff_$$corner run \
			> $(TOP_FLOW)/handoff_$$corner.log 2>&1 || { tail -n 40 $(TOP_FLOW)/handoff_$$corner.log; exit 1; }; \
	done
	cp constraints/swc_slice.sdc constraints/swc_top.sdc $(HANDOFF)/
	@ls $(HANDOFF)/swc_slice $(HANDOFF)/swc_top | sed 's/^/handoff: /'
