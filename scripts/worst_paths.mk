# Worst paths by class

.PHONY: worst-paths

# Read the timing facts of each level's sign-off run; WORST_PATHS_RUNS names the run folders.
WORST_PATHS_RUNS ?= $(BUILD)/signoff
# Period at which each setup path is projected, 1.75 times the 74.25 MHz pixel clock
WORST_PATHS_PERIOD ?= 7.6960
# The specification fixes a slice port's 2.0 ns inside and the top's budgets outside, so a slice
# port path keeps its slack at a shorter period and a top port path loses the whole change.
worst_paths_share_swc_slice := 0
worst_paths_share_swc_top := 1
worst_paths = python3 scripts/worst_paths.py --clock vclk --mode func --period $(WORST_PATHS_PERIOD) $(1)

worst-paths:
	for level in swc_slice swc_top; do \
		echo "worst-paths: $$level"; \
		share=$$(case $$level in swc_slice) echo $(worst_paths_share_swc_slice);; *) echo $(worst_paths_share_swc_top);; esac); \
		$(call worst_paths,$(WORST_PATHS_RUNS)/$$level --port-share $$share) > $(BUILD)/worst_paths_$$level.tsv || exit 1; \
		column -t -s "$$(printf '\t')" $(BUILD)/worst_paths_$$level.tsv; \
	done
