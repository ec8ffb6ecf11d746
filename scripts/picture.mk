# Layout pictures for the README

PICTURE_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

.PHONY: pictures

pictures: doc/images/swc_top.png doc/images/swc_slice.png

# Draw the latest layout of a level: its final DEF when routed, else its placed DEF
picture_def = $(firstword $(wildcard $(BUILD)/$(1)/flow/results/6_final.def) $(BUILD)/$(1)/flow/results/3_place.def)

doc/images/swc_top.png: FORCE
	@echo "pictures: swc_top from $(call picture_def,swc_top)"
	QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(PICTURE_TECH_LEF) \
		PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_FLOW)/views/swc_slice.lef" \
		PICTURE_DEF=$(call picture_def,swc_top) PICTURE_RESOLUTION=4.0 PICTURE_PNG=$@ \
		openroad -no_init -exit scripts/layout_picture.tcl

doc/images/swc_slice.png: FORCE
	@echo "pictures: swc_slice from $(call picture_def,swc_slice)"
	QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(PICTURE_TECH_LEF) PICTURE_LEFS="$(PICTURE_LEFS)" \
		PICTURE_DEF=$(call picture_def,swc_slice) PICTURE_RESOLUTION=1.5 PICTURE_PNG=$@ \
		openroad -no_init -exit scripts/layout_picture.tcl

