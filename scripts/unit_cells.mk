# Top-level cells by unit

.PHONY: unit-cells

# Count the top's registers by unit in the synthesized netlist, and its cells by unit in a
# trial synthesis that keeps the hierarchy, because the sign-off netlist is flat.
unit-cells: $(TOP_SYNTH)/synth.v $(PLATFORM_READY)
	python3 scripts/unit_cells.py --netlist $(TOP_SYNTH)/synth.v --rtl rtl \
		--lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
		--work $(abspath $(BUILD))/unit_cells
