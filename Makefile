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
	$(MAKE) check-floorplan check-slvt scan-shift-tile scan-shift-cluster xcheck-tile xcheck-cluster
