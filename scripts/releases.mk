# Earlier releases, rebuilt from their commits

# Release 1.0 is the design commit 8eff78a. Release 1.1 is 30170b2, release 1.0 with ECO 1 made on
# its routed top (a third level, swc_top_eco1, whose make signoff also builds release 1.0).
# Release 1.2 is 5e379c8, a respin from RTL. Its figures were recorded from its sign-off in the
# later commit 81d8ec4, which changes nothing else that a build reads, so the rebuild takes
# runs/signoff.csv from there; with the release commit's own file the record check compares the
# rebuilt figures with release 1.1's. Release 1.3 is f202467 and release 1.4 is 0332197, each of
# whose own runs/signoff.csv holds its figures.
RELEASE_COMMIT_1.0 := 8eff78a
RELEASE_COMMIT_1.1 := 30170b2
RELEASE_COMMIT_1.2 := 5e379c8
RELEASE_RECORD_1.2 := 81d8ec4
RELEASE_COMMIT_1.3 := f202467
RELEASE_COMMIT_1.4 := 0332197
RELEASE ?=
RELEASE_TARGETS ?= signoff handoff handoff-check
release_tree = $(BUILD)/release-$(RELEASE)

.PHONY: rebuild-release

# Check the release's commit out into a clone under build/, give it a build folder of its own,
# and run its targets there, one after another. The clone needs this checkout's history. It is a
# git tree, since the hand-off manifest names the commit it was built from and whether the tree
# was clean; with a record commit the tree shows runs/signoff.csv as changed.
rebuild-release:
	@if [ -z "$(RELEASE_COMMIT_$(RELEASE))" ]; then \
		echo "rebuild-release: give RELEASE=1.0, 1.1, 1.2, 1.3 or 1.4"; exit 1; fi
	@echo "rebuild-release: release $(RELEASE) from commit $(RELEASE_COMMIT_$(RELEASE)) in $(release_tree)"
	rm -rf $(release_tree)/source
	mkdir -p $(release_tree)/source $(release_tree)/build
	git clone -q --no-checkout $(CURDIR) $(release_tree)/source
	git -C $(release_tree)/source checkout -q --detach $(RELEASE_COMMIT_$(RELEASE))
	$(if $(RELEASE_RECORD_$(RELEASE)),git show $(RELEASE_RECORD_$(RELEASE)):runs/signoff.csv > $(release_tree)/source/runs/signoff.csv)
	ln -sfn $(abspath $(release_tree))/build $(release_tree)/source/build
	$(MAKE) -C $(release_tree)/source $(RELEASE_TARGETS)
