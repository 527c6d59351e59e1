# jackrabbit-src build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include tools/bench.mk
include model/model.mk
include flow/stash_tile/tile.mk
include flow/stash_cluster/cluster.mk
include tools/equiv.mk
include scripts/checks.mk
include tools/scan.mk
include tools/xcheck.mk

.PHONY: help
help:
	@echo "make model        protocol models"
	@echo "make bench        testbench runs on the RTL"
	@echo "make tile         tile flow through the last stage built"
	@echo "make cluster      top flow through the last stage built"
	@echo "make signoff      every level from a clean checkout, then the sign-off command"
	@echo "make handoff      the hand-off items of both levels in build/handoff"

# Every check that CI runs, with a pass and fail count at the end
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci_steps.sh

# Every level from its sources to GDS, then the sign-off command on each level
# and the project's own checks. Each sign-off run gets its own folder.
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: signoff signoff-tile signoff-cluster own-checks
signoff: signoff-tile signoff-cluster own-checks

signoff-tile: tile
	signoff run signoff/stash_tile.toml --out $(SIGNOFF_OUT)/stash_tile

signoff-cluster: cluster signoff-tile
	signoff run signoff/stash_cluster.toml --out $(SIGNOFF_OUT)/stash_cluster

own-checks:
	$(MAKE) -k check-floorplan check-slvt scan-shift-tile scan-shift-cluster xcheck-tile xcheck-cluster
	$(MAKE) -k flat-timing clock-skew idle-power pll-drop combined-drop tile-boundary \
	  FIGURES_TILE_RUN=$(SIGNOFF_OUT)/stash_tile FIGURES_TOP_RUN=$(SIGNOFF_OUT)/stash_cluster

# Hand-off items of both levels and the PLL's views, gathered in one folder
# with a checksum list
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := func shift capture interfaces
.PHONY: handoff
handoff: tile-spef cluster-spef cluster-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/stash_tile $(HANDOFF)/stash_cluster $(HANDOFF)/cluster_pll
	cp $(TILE_BUILD)/final/stash_tile.gds $(TILE_BUILD)/final/stash_tile.v $(TILE_BUILD)/spef/stash_tile.spef \
	  $(TILE_BUILD)/views/stash_tile.lef $(TILE_BUILD)/views/stash_tile_slow.lib \
	  $(TILE_BUILD)/views/stash_tile_typical.lib $(TILE_BUILD)/views/stash_tile_fast.lib \
	  $(foreach name,$(HANDOFF_SDC),constraints/stash_tile/$(name).sdc) $(HANDOFF)/stash_tile/
	cp $(CLUSTER_BUILD)/final/stash_cluster.gds $(CLUSTER_BUILD)/final/stash_cluster.v \
	  $(CLUSTER_BUILD)/spef/stash_cluster.spef $(CLUSTER_BUILD)/views/stash_cluster.lef \
	  $(CLUSTER_BUILD)/views/stash_cluster_slow.lib $(CLUSTER_BUILD)/views/stash_cluster_typical.lib \
	  $(CLUSTER_BUILD)/views/stash_cluster_fast.lib \
	  $(foreach name,$(HANDOFF_SDC) tester,constraints/stash_cluster/$(name).sdc) $(HANDOFF)/stash_cluster/
	cp views/cluster_pll/cluster_pll.lef views/cluster_pll/cluster_pll_*.lib views/cluster_pll/cluster_pll.v \
	  $(HANDOFF)/cluster_pll/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# The hand-off items against the files that each level's sign-off run read,
# and the tile's views against the tile in the assembled GDS
.PHONY: handoff-check test-handoff-check
handoff-check:
	$(PYTHON_EXE) scripts/handoff_check.py --handoff $(HANDOFF) \
	  --tile-run $(SIGNOFF_OUT)/stash_tile --top-run $(SIGNOFF_OUT)/stash_cluster

test-handoff-check:
	PYTHON_EXE=$(PYTHON_EXE) HANDOFF=$(HANDOFF) TILE_RUN=$(SIGNOFF_OUT)/stash_tile TOP_RUN=$(SIGNOFF_OUT)/stash_cluster \
	  TEST_DIR=$(BUILD)/checks/test_handoff scripts/test_handoff_check.sh
