# ENABLE and RF_SLOT crossing sweep

CROSSING_SIM_DIR := $(BUILD)/crossing_sim
CROSSING_SIM_RELEASE := tests/cases/crossing/swc_cdc_release_1_3.sv

.PHONY: crossing-sim crossing-sim-selftest

crossing-sim:
	tools/sim/crossing.sh --out $(CROSSING_SIM_DIR)/tree

# Release 1.3's crossing unit lets a column take a slot mixed from the old and the new RF_SLOT,
# so the sweep must fail on it, and fail on a mixed slot rather than on anything else.
crossing-sim-selftest:
	rm -rf $(CROSSING_SIM_DIR)/release_1_3
	mkdir -p $(CROSSING_SIM_DIR)/release_1_3/rtl
	cp rtl/*.sv $(CROSSING_SIM_DIR)/release_1_3/rtl/
	cp $(CROSSING_SIM_RELEASE) $(CROSSING_SIM_DIR)/release_1_3/rtl/swc_cdc.sv
	@if tools/sim/crossing.sh --rtl $(CROSSING_SIM_DIR)/release_1_3/rtl --out $(CROSSING_SIM_DIR)/release_1_3/sim; then \
		echo "crossing-sim-selftest: FAIL, the sweep passed release 1.3's crossing unit"; exit 1; fi
	@grep -q '^ERROR.*column went into slot' $(CROSSING_SIM_DIR)/release_1_3/sim/crossing.log || \
		{ echo "crossing-sim-selftest: FAIL, release 1.3's run failed without a mixed slot"; exit 1; }
	@echo "crossing-sim-selftest: PASS, release 1.3's crossing unit gave a mixed slot"
