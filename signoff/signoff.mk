# Sign-off of every level, outside CI

SIGNOFF_OUT := $(BUILD)/signoff
# Give SIGNOFF_ARGS=--record after a change that moves the recorded figures, and commit runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := swc_slice swc_top
SIGNOFF_OWN := scan-shift-slice scan-shift-top flat-timing lockup-timing check-ir check-floorplan-slice check-floorplan-top clock-tree-top hold-padding-top metal-area-check scan-en-share xcheck throughput-wb8 crossing-sources crossing-sim

.PHONY: signoff signoff-slice signoff-top signoff-own release

# Print the exit status kept for each name and fail if one is not 0: $(call signoff_statuses,FOLDER,NAMES)
define signoff_statuses
failed=; \
for name in $(2); do \
	status=$$(cat $(1)/$$name.status 2>/dev/null || echo missing); \
	echo "signoff: $$name exit status $$status"; \
	if [ "$$status" != 0 ]; then failed="$$failed $$name"; fi; \
done; \
if [ -n "$$failed" ]; then echo "signoff: did not pass:$$failed"; exit 1; fi
endef

# Run the project's own checks one after another, each even after another failed, and keep each
# exit status
define signoff_own_checks
@mkdir -p $(SIGNOFF_OUT)/own
@for check in $(SIGNOFF_OWN); do \
	echo "signoff: $$check"; \
	rm -f $(SIGNOFF_OUT)/own/$$check.status; \
	$(MAKE) --no-print-directory $$check; echo $$? > $(SIGNOFF_OUT)/own/$$check.status; \
done
endef

# Rebuild every level to GDS, run the sign-off command on each, then the project's own checks.
# Each level's exit status is kept, so that the later levels and the own checks still run after a
# failed run, and the target fails at the end if any level or own check failed.
signoff: signoff-slice signoff-top
	$(signoff_own_checks)
	@status=0; \
	( $(call signoff_statuses,$(SIGNOFF_OUT),$(SIGNOFF_LEVELS)) ) || status=1; \
	( $(call signoff_statuses,$(SIGNOFF_OUT)/own,$(SIGNOFF_OWN)) ) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level or an own check did not pass or stay open"; exit 1; fi
	@echo "signoff: every level and the project's own checks ran; read the verdicts above"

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

# Checks that the sign-off command does not make. The static drop split reads the levels' runs in
# $(SIGNOFF_OUT), so run it after them.
signoff-own:
	$(signoff_own_checks)
	@$(call signoff_statuses,$(SIGNOFF_OUT)/own,$(SIGNOFF_OWN))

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
