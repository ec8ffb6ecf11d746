# Placed layout views and their proof

.PHONY: equiv-placed-slice equiv-placed-top

PLACED := $(BUILD)/placed
PLACED_SLICE_NETLIST ?= $(SLICE_FLOW)/results/3_place.v
PLACED_TOP_NETLIST ?= $(TOP_FLOW)/results/3_place.v

# Write the DEF and netlist of a placed level from its database, in one session of the router
$(BUILD)/%/flow/results/3_place.def $(BUILD)/%/flow/results/3_place.v: $(BUILD)/%/flow/results/3_place.odb tools/layout/export.tcl
	@echo "$*: writing the DEF and netlist of the placed layout, log in $(PLACED)/$*/export.log"
	mkdir -p $(PLACED)/$*
	rm -f $(@D)/3_place.def $(@D)/3_place.v
	PLACED_ODB=$< PLACED_DEF=$(@D)/3_place.def.new PLACED_NETLIST=$(@D)/3_place.v.new \
		$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) tools/layout/export.tcl \
		> $(PLACED)/$*/export.log 2>&1 || { tail -n 20 $(PLACED)/$*/export.log; exit 1; }
	mv $(@D)/3_place.def.new $(@D)/3_place.def
	mv $(@D)/3_place.v.new $(@D)/3_place.v

# Prove a placed netlist equal to the RTL in functional mode
# Scan shift is held off, and the scan outputs, which the RTL ties low, are taken off the
# reference and off a copy of the netlist, because the chains exist only in the layout.
# $(call prove_placed,TOP,NETLIST,STAGES,CLOCKS,BLACK_BOXES)
define prove_placed
@echo "equiv-placed: taking the scan outputs off a copy of $(2)"
rm -rf $(PLACED)/$(1)/equiv $(PLACED)/$(1)/netlist.v
mkdir -p $(PLACED)/$(1)
python3 tools/layout/remove_ports.py $(1) $(2) $(PLACED)/$(1)/netlist.v scan_out
PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) NUM_CORES=$(THREADS) \
	tools/equiv.sh --remove-port scan_out --hold scan_en=0 \
	$(1) $(PLACED)/$(1)/netlist.v $(3) $(PLACED)/$(1)/equiv '$(4)' '$(5)' $(RTL_FILES)
endef

equiv-placed-slice: $(PLACED_SLICE_NETLIST) $(SLICE_SYNTH)/synth.v
	$(call prove_placed,swc_slice,$<,$(SLICE_SYNTH)/stages,vclk,)

equiv-placed-top: $(PLACED_TOP_NETLIST) $(TOP_SYNTH)/synth.v
	$(call prove_placed,swc_top,$<,$(TOP_SYNTH)/stages,vclk hclk,swc_slice)
