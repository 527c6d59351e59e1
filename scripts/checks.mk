# Own checks: floorplan, scan chains and SLVT share

BUILD ?= build
TILES ?= 8
SCAN_CHAINS_EXPECTED ?= 1
CHECK_TOOL ?= openroad -threads 2 -no_init -exit
CHECK_PYTHON ?= python3
CHECK_BUILD := $(BUILD)/checks

# Views
CHECK_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS := $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(CHECK_KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECK_TILE_LEFS := $(CHECK_CELL_LEFS) $(CHECK_KIT_LEF)/fakeram7_64x256.lef $(CHECK_KIT_LEF)/fakeram7_256x34.lef
CHECK_CLUSTER_TILE_LEF ?= $(CLUSTER_TILE_LEF)
CHECK_CLUSTER_LEFS := $(CHECK_CELL_LEFS) $(CHECK_CLUSTER_TILE_LEF) views/cluster_pll/cluster_pll.lef

# Placed layouts
CHECK_TILE_DEF ?= $(BUILD)/stash_tile/place/stash_tile.def
CHECK_CLUSTER_DEF ?= $(BUILD)/stash_cluster/place/stash_cluster.def

CHECK_TILE_ENV := FLOORPLAN_LEVEL=tile FLOORPLAN_DEF=$(CHECK_TILE_DEF) \
  FLOORPLAN_LEFS="$(CHECK_TILE_LEFS)" FLOORPLAN_SETUP=flow/stash_tile/setup.tcl \
  SCAN_CHAINS_EXPECTED=$(SCAN_CHAINS_EXPECTED) CHECK_TOOL="$(CHECK_TOOL)"
CHECK_CLUSTER_ENV := FLOORPLAN_LEVEL=cluster FLOORPLAN_DEF=$(CHECK_CLUSTER_DEF) \
  FLOORPLAN_LEFS="$(CHECK_CLUSTER_LEFS)" FLOORPLAN_SETUP=flow/stash_cluster/setup.tcl \
  SCAN_CHAINS_EXPECTED=$(SCAN_CHAINS_EXPECTED) TILES=$(TILES) CHECK_TOOL="$(CHECK_TOOL)"

# Netlists or DEFs for the SLVT share; the cluster's figure counts every
# tile instance from the tile's own file
CHECK_SLVT_TILE ?= $(CHECK_TILE_DEF)
CHECK_SLVT_CLUSTER ?= $(CHECK_CLUSTER_DEF)

.PHONY: check-floorplan check-floorplan-tile check-floorplan-cluster
.PHONY: check-slvt check-slvt-tile check-slvt-cluster
.PHONY: test-checks test-check-floorplan-tile test-check-floorplan-cluster test-slvt-share

check-floorplan: check-floorplan-tile check-floorplan-cluster

check-floorplan-tile:
	@mkdir -p $(CHECK_BUILD)
	@echo "check: tile floorplan, log in $(CHECK_BUILD)/floorplan_tile.log"
	@set -o pipefail; env $(CHECK_TILE_ENV) $(CHECK_TOOL) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECK_BUILD)/floorplan_tile.log

check-floorplan-cluster:
	@mkdir -p $(CHECK_BUILD)
	@echo "check: cluster floorplan, log in $(CHECK_BUILD)/floorplan_cluster.log"
	@set -o pipefail; env $(CHECK_CLUSTER_ENV) $(CHECK_TOOL) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECK_BUILD)/floorplan_cluster.log

check-slvt: check-slvt-tile check-slvt-cluster

check-slvt-tile:
	$(CHECK_PYTHON) scripts/slvt_share.py $(CHECK_SLVT_TILE)

check-slvt-cluster:
	$(CHECK_PYTHON) scripts/slvt_share.py $(CHECK_SLVT_CLUSTER) --block stash_tile=$(CHECK_SLVT_TILE)

# Tests of the checks themselves: each is run on the good layout and on
# copies damaged by the cases in tests/cases
test-checks: test-check-floorplan-tile test-check-floorplan-cluster test-slvt-share

test-check-floorplan-tile:
	@env $(CHECK_TILE_ENV) TEST_DIR=$(CHECK_BUILD)/test_tile scripts/test_check_floorplan.sh tile

test-check-floorplan-cluster:
	@env $(CHECK_CLUSTER_ENV) TEST_DIR=$(CHECK_BUILD)/test_cluster scripts/test_check_floorplan.sh cluster

test-slvt-share:
	@CHECK_PYTHON="$(CHECK_PYTHON)" scripts/test_slvt_share.sh
