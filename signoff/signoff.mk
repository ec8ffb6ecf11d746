# Sign-off of both levels, outside CI

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top signoff-own

# Rebuild both levels to GDS, run the sign-off command on each, then the project's own checks
signoff: signoff-slice signoff-top signoff-own
	@echo "signoff: both levels and the project's own checks ran; read the verdicts above"

# The slice is signed off whole before the top, which needs its passing run
signoff-slice: final-slice slice-views
	@echo "signoff: swc_slice"
	signoff run signoff/swc_slice.toml -j $(THREADS)

signoff-top: final-top signoff-slice
	@echo "signoff: swc_top"
	signoff run signoff/swc_top.toml -j $(THREADS)

# Checks that the sign-off command does not make
signoff-own: scan-shift-slice scan-shift-top flat-timing check-ir check-floorplan-slice check-floorplan-top
