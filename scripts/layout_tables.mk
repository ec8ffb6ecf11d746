# Generated tables of the layouts

.PHONY: north-pins north-pins-check macro-paths

# North-edge pins of the top
NORTH_PINS_DEF ?= $(TOP_FLOW)/results/6_final.def
NORTH_PINS_SCRATCH := $(BUILD)/handoff/work

north-pins:
	python3 scripts/north_pins.py --def $(NORTH_PINS_DEF) --out doc/north_pins.rst

north-pins-check:
	@mkdir -p $(NORTH_PINS_SCRATCH)
	python3 scripts/north_pins.py --def $(NORTH_PINS_DEF) \
		--out $(NORTH_PINS_SCRATCH)/north_pins.rst
	@test -f doc/north_pins.rst || { echo "north-pins-check: doc/north_pins.rst is missing"; exit 1; }
	@diff -u doc/north_pins.rst $(NORTH_PINS_SCRATCH)/north_pins.rst > $(NORTH_PINS_SCRATCH)/north_pins.diff || \
		{ head -n 40 $(NORTH_PINS_SCRATCH)/north_pins.diff; \
		  echo "north-pins-check: doc/north_pins.rst differs from $(NORTH_PINS_DEF), run make north-pins"; exit 1; }
	@echo "north-pins-check: doc/north_pins.rst matches $(NORTH_PINS_DEF)"

# Setup slack of the SRAM paths in the slice, from a sign-off run
MACRO_PATHS_OUT ?= $(BUILD)/signoff/swc_slice
MACRO_PATHS_SPEF ?= $(MACRO_PATHS_OUT)/parasitics/slow_1p08V_125C.spef
MACRO_PATHS_PLAN ?= doc/plan.rst
MACRO_PATHS_DOC ?= doc/macro_paths.rst
macro_paths_sram := RM_IHPSG13_1P_256x64_c2_bm_bist

macro-paths:
	@echo "macro-paths: timing the SRAM paths of $(MACRO_PATHS_OUT), log in $(BUILD)/handoff/work/macro_paths.log"
	@mkdir -p $(BUILD)/handoff/work
	MACRO_PATHS_OUT=$(MACRO_PATHS_OUT) MACRO_PATHS_NETLIST=$(MACRO_PATHS_OUT)/layout/final.v \
		MACRO_PATHS_SPEF=$(MACRO_PATHS_SPEF) MACRO_PATHS_SDC=$(SLICE_SDC) MACRO_PATHS_PLAN=$(MACRO_PATHS_PLAN) \
		MACRO_PATHS_DOC=$(MACRO_PATHS_DOC) MACRO_PATHS_MACRO=$(macro_paths_sram) \
		MACRO_PATHS_LEFS='$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(macro_paths_sram).lef)' \
		MACRO_PATHS_LIBS='$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(macro_paths_sram)_slow_1p08V_125C.lib' \
		openroad -no_splash -no_init -threads $(THREADS) -exit scripts/macro_paths.tcl \
		> $(BUILD)/handoff/work/macro_paths.log 2>&1 || { tail -n 20 $(BUILD)/handoff/work/macro_paths.log; exit 1; }
	@grep '^macro_paths:' $(BUILD)/handoff/work/macro_paths.log
