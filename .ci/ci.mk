# Continuous integration targets

CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-proof ci-place ci-equiv ci-early ci-checks

ci: ci-function ci-proof ci-place ci-equiv ci-early ci-checks
	@echo "ci: every step passed"

# Run the lock check, the bench, its coverage and its mutants at both levels
ci-function:
	@echo "ci: bench and mutants of swc_slice"
	signoff run signoff/swc_slice.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/swc_slice
	@echo "ci: bench and mutants of swc_top"
	signoff run signoff/swc_top.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/swc_top

# Prove that every gated register holds what release 1.1's would, and that the proof fails on a
# bad enable
ci-proof: proof-p1 proof-p1-selftest

# Place the slice and check the placed database
ci-place: place-slice
	@echo "ci: slice placed"

# Prove the placed slice equal to its RTL
ci-equiv: equiv-placed-slice

# Hold each level's constraints to the limits before routing
ci-early: $(SLICE_FLOW)/results/3_place.def synth-top
	@echo "ci: early sign-off of swc_slice on its placed layout"
	signoff run signoff/swc_slice.toml -j $(THREADS) --early $(SLICE_FLOW)/results/3_place.def
	@echo "ci: early sign-off of swc_top on its netlist"
	signoff run signoff/swc_top.toml -j $(THREADS) --early $(TOP_SYNTH)/synth.v

# Hold the placed slice and the flow settings to the floorplan and scan targets, run the four-state
# reset simulation and the crossing sweep, and read the crossing sources of the synthesized top
ci-checks: check-selftest check-placed-slice check-floorplan-slice scan-shift-selftest scan-shift-slice check-ir-selftest antenna-strict-selftest \
	power-split-selftest worst-paths-selftest metal-area-selftest xcheck xcheck-selftest crossing-sim crossing-sim-selftest \
	crossing-sources-synth crossing-sources-selftest
