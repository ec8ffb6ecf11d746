# Sign-off of both levels, outside CI

SIGNOFF_OUT := $(BUILD)/signoff
# Give SIGNOFF_ARGS=--record after a change that moves the recorded figures, and commit runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-own release

# Rebuild both levels to GDS, run the sign-off command on each, then the project's own checks.
# Each level's exit status is kept, so that the top and the own checks still run after a failed
# slice run, and the target fails at the end if either level failed.
signoff: signoff-slice signoff-top signoff-own
	@for level in swc_slice swc_top; do \
		status=$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null || echo missing); \
		echo "signoff: $$level exit status $$status"; \
		if [ "$$status" != 0 ]; then failed=1; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: a level did not pass or stay open"; exit 1; fi
	@echo "signoff: both levels and the project's own checks ran; read the verdicts above"

# The slice is signed off before the top, which needs its passing DRC and LVS of the same GDS
signoff-slice: final-slice slice-views
	@echo "signoff: swc_slice"
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/swc_slice.status
	signoff run signoff/swc_slice.toml -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_OUT)/swc_slice.status

signoff-top: final-top signoff-slice
	@echo "signoff: swc_top"
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/swc_top.status
	signoff run signoff/swc_top.toml -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_OUT)/swc_top.status

# Checks that the sign-off command does not make
signoff-own: scan-shift-slice scan-shift-top flat-timing check-ir check-floorplan-slice check-floorplan-top

# Release bars of both levels, each in a folder of its own. Run it after make signoff, because the
# top's DRC and LVS take the slice as a black box only beside the slice's passing run in
# $(SIGNOFF_OUT).
RELEASE_OUT := $(BUILD)/release
release: final-slice slice-views final-top
	@mkdir -p $(RELEASE_OUT)
	@for level in swc_slice swc_top; do \
		echo "release: $$level"; \
		rm -f $(RELEASE_OUT)/$$level.status; \
		signoff run signoff/$$level.toml --release -j $(THREADS) --out $(RELEASE_OUT)/$$level; \
		echo $$? > $(RELEASE_OUT)/$$level.status; \
	done
	@for level in swc_slice swc_top; do \
		status=$$(cat $(RELEASE_OUT)/$$level.status); \
		echo "release: $$level exit status $$status"; \
		if [ "$$status" != 0 ]; then failed=1; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "release: a level did not pass"; exit 1; fi
