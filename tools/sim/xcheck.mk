# Four-state check that no control output is unknown after reset

XCHECK_OUT := $(BUILD)/tb/xcheck
XCHECK_SELFTEST := $(BUILD)/tb/xcheck_selftest

.PHONY: xcheck xcheck-selftest

xcheck:
	tools/sim/xcheck.sh --out $(XCHECK_OUT)

# Must fail on a copy of the RTL in which rf_ready keeps its value through vrst_n, so that it stays
# unknown from the unknown start
xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST)
	mkdir -p $(XCHECK_SELFTEST)/rtl
	cp rtl/*.sv $(XCHECK_SELFTEST)/rtl/
	sed -i "s/^      rf_ready <= 1'b0;/      rf_ready <= rf_ready;/" $(XCHECK_SELFTEST)/rtl/swc_refill_staging.sv
	grep -q '^      rf_ready <= rf_ready;' $(XCHECK_SELFTEST)/rtl/swc_refill_staging.sv
	@if tools/sim/xcheck.sh --rtl $(XCHECK_SELFTEST)/rtl --out $(XCHECK_SELFTEST)/run; then \
		echo "xcheck-selftest: the check passed rf_ready held through reset"; exit 1; fi
	@grep -m 1 'unknown at vclk edge' $(XCHECK_SELFTEST)/run/xcheck.log
	@echo "xcheck-selftest: the check failed on the bad copy"
