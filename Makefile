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
