# Source registers of the qualified crossings

.PHONY: crossing-sources crossing-sources-synth crossing-sources-selftest

CROSSING_CASES := tests/cases/crossing_sources

# hclk captures the snapshot holding registers while vclk keeps them steady, so nothing but their
# clock may change them. This reads the top's final netlist.
crossing-sources: $(TOP_FLOW)/results/6_final.v
	python3 scripts/crossing_sources.py signoff/swc_top.toml $(TOP_FLOW)/results/6_final.v

# The same on the synthesized netlist, for CI
crossing-sources-synth: $(TOP_SYNTH)/synth.v
	python3 scripts/crossing_sources.py signoff/swc_top.toml $(TOP_SYNTH)/synth.v

# Must pass the held case and fail the case with a register cleared by the vclk reset
crossing-sources-selftest:
	python3 scripts/crossing_sources.py $(CROSSING_CASES)/config.toml $(CROSSING_CASES)/held.v
	@if python3 scripts/crossing_sources.py $(CROSSING_CASES)/config.toml $(CROSSING_CASES)/cleared.v; then \
		echo "crossing-sources-selftest: the cleared register passed"; exit 1; fi
	@if python3 scripts/crossing_sources.py $(CROSSING_CASES)/config.toml $(CROSSING_CASES)/missing.v; then \
		echo "crossing-sources-selftest: a missing netlist passed"; exit 1; fi
	@echo "crossing-sources-selftest: the held case passed and each bad one failed"
