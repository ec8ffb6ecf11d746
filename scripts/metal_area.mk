# Metal4 area on the merged GDS

.PHONY: metal-area-check metal-area-selftest

METAL_AREA := $(BUILD)/metal_area
METAL_AREA_PYTHON ?= /opt/eda/bin/python3

# The sign-off command checks the slices inside the top as black boxes, and its checked GDS keeps a
# slice's wires but not its via cells, so the Metal4 stub of a via stack there reads under the
# rule's 0.144 um2. This reads the merged GDS of each level, via cells included.
metal-area-check: $(SLICE_FLOW)/results/6_final.gds $(TOP_FLOW)/results/6_final.gds
	@mkdir -p $(METAL_AREA)
	$(METAL_AREA_PYTHON) scripts/metal_area.py $(SLICE_FLOW)/results/6_final.gds
	$(METAL_AREA_PYTHON) scripts/metal_area.py $(TOP_FLOW)/results/6_final.gds

# A layout with one short Metal4 stub beside a large shape must fail, and one without must pass
metal-area-selftest:
	@rm -rf $(METAL_AREA)/selftest
	@mkdir -p $(METAL_AREA)/selftest
	@$(METAL_AREA_PYTHON) -c "import klayout.db as db; \
layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell('case'); layer = layout.layer(50, 0); \
top.shapes(layer).insert(db.Box(0, 0, 2000, 2000)); layout.write('$(METAL_AREA)/selftest/good.gds'); \
top.shapes(layer).insert(db.Box(5000, 0, 5200, 520)); layout.write('$(METAL_AREA)/selftest/stub.gds')"
	$(METAL_AREA_PYTHON) scripts/metal_area.py $(METAL_AREA)/selftest/good.gds
	@if $(METAL_AREA_PYTHON) scripts/metal_area.py $(METAL_AREA)/selftest/stub.gds > $(METAL_AREA)/selftest/stub.out; then \
		cat $(METAL_AREA)/selftest/stub.out; echo "metal-area-selftest: the stub passed"; exit 1; fi
	@grep -m 1 "FAIL 1 shapes" $(METAL_AREA)/selftest/stub.out
	@if $(METAL_AREA_PYTHON) scripts/metal_area.py $(METAL_AREA)/selftest/missing.gds > $(METAL_AREA)/selftest/missing.out; then \
		echo "metal-area-selftest: a missing GDS passed"; exit 1; fi
	@grep -m 1 "FAIL cannot read" $(METAL_AREA)/selftest/missing.out
	@echo "metal-area-selftest: the good layout passed and each bad one failed"
