# Scan shift simulation

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest

SCAN_SIM := $(BUILD)/scan_sim

# The shift takes seconds, so the simulator gets a single thread
SCAN_THREADS ?= 1

# Take the latest netlist of each level. Recipes expand these when they run, since a clean build
# has only the placed netlist when make reads this file.
latest_netlist = $(if $(wildcard $(1)/results/6_final.v),$(1)/results/6_final.v,$(1)/results/3_place.v)
SCAN_SLICE_NETLIST ?= $(call latest_netlist,$(SLICE_FLOW))
SCAN_TOP_NETLIST ?= $(call latest_netlist,$(TOP_FLOW))

# Shift mode at the pins: both enables on and every reset held high by the tester
SCAN_SLICE_OPTIONS := --top swc_slice --clock vclk \
	--hold rst_n=1 --hold scan_en=1 --hold test_mode=1 --threads $(SCAN_THREADS)
SCAN_TOP_OPTIONS := --top swc_top --clock vclk --clock hclk \
	--hold vrst_n=1 --hold hrst_n=1 --hold scan_en=1 --hold test_mode=1 --threads $(SCAN_THREADS)

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	tools/scan/scan_shift.sh $(SCAN_SLICE_OPTIONS) --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_SIM)/swc_slice

# The top's netlist holds the slices as black boxes, so each instance takes the slice's netlist
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	tools/scan/scan_shift.sh $(SCAN_TOP_OPTIONS) --netlist $(SCAN_TOP_NETLIST) \
		--netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_SIM)/swc_top

scan-shift-selftest: scan-shift-slice
	tools/scan/selftest.sh $(SCAN_SLICE_NETLIST) $(SCAN_SIM)/swc_slice/chains.json \
		$(SCAN_SIM)/selftest $(SCAN_SLICE_OPTIONS)

