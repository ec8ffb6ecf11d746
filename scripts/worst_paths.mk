# Worst paths by class

.PHONY: worst-paths

# Read the timing facts of each level's sign-off run; WORST_PATHS_RUNS names the run folders.
WORST_PATHS_RUNS ?= $(BUILD)/signoff
worst-paths:
	for level in swc_slice swc_top; do \
		echo "worst-paths: $$level"; \
		python3 scripts/worst_paths.py $(WORST_PATHS_RUNS)/$$level > $(BUILD)/worst_paths_$$level.tsv || exit 1; \
		column -t -s "$$(printf '\t')" $(BUILD)/worst_paths_$$level.tsv; \
	done
