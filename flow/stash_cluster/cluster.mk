# Cluster flow

CLUSTER_BUILD := $(BUILD)/stash_cluster
CLUSTER_RTL := rtl/stash_cluster.v $(sort $(wildcard rtl/spine/*.v)) $(sort $(wildcard rtl/common/*.v))
CLUSTER_SDC := $(wildcard constraints/stash_cluster/*.sdc)
CLUSTER_PLL := $(sort $(wildcard views/cluster_pll/cluster_pll.lef views/cluster_pll/cluster_pll_*.lib))
CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/stash_cluster.v

# The tile stands in the top as a box: its RTL gives the ports to synthesis,
# and the abstract of its latest floorplan gives the layout its LEF, until
# the tile flow writes views of its own (TILE_LEF, TILE_SLOW_LIB).
CLUSTER_TILE_PORTS := rtl/tile/stash_tile.v
CLUSTER_TILE_DB ?= $(BUILD)/stash_tile/floorplan/stash_tile.odb
CLUSTER_TILE_LEF ?= $(CLUSTER_BUILD)/views/stash_tile.lef
CLUSTER_TILE_SLOW_LIB ?=

CLUSTER_ENV := BLOCK_DIR=flow/stash_cluster BUILD_DIR=$(CLUSTER_BUILD) NETLIST=$(CLUSTER_NETLIST) \
  TILE_LEF=$(CLUSTER_TILE_LEF) TILE_SLOW_LIB=$(CLUSTER_TILE_SLOW_LIB)
CLUSTER_LIB_TCL := flow/lib/views.tcl flow/lib/common.tcl

.PHONY: cluster cluster-synth cluster-floorplan cluster-place

cluster: cluster-place
cluster-synth: $(CLUSTER_NETLIST)
cluster-floorplan: $(CLUSTER_BUILD)/floorplan/stash_cluster.odb
cluster-place: $(CLUSTER_BUILD)/place/stash_cluster.odb $(CLUSTER_BUILD)/place/stash_cluster.png

# Synthesis of the spine, with the tile and the PLL as boxes. Each stamp
# holds the hash of its inputs (content_stamp of the tile's include), so a
# stage is redone only when their content changes.
$(CLUSTER_BUILD)/synth.sha: FORCE
	$(call content_stamp,$(CLUSTER_RTL) $(CLUSTER_TILE_PORTS) $(CLUSTER_SDC) $(CLUSTER_PLL) tools/synth.tcl flow/lib/views.tcl,$(SYNTH_VERSION))

$(CLUSTER_NETLIST): export SYNTH_BLACKBOXES := stash_tile
$(CLUSTER_NETLIST): export SYNTH_EXTRA_LIBS := views/cluster_pll/cluster_pll_ss.lib
$(CLUSTER_NETLIST): $(CLUSTER_BUILD)/synth.sha
	$(call SYNTHESIZE,stash_cluster,$(CLUSTER_BUILD)/synth,constraints/stash_cluster/func.sdc,$(CLUSTER_RTL) $(CLUSTER_TILE_PORTS))

# Tile abstract from its floorplan database
$(CLUSTER_BUILD)/views.sha: $(CLUSTER_TILE_DB) FORCE
	$(call content_stamp,$< flow/stash_cluster/abstract.tcl flow/lib/views.tcl,$(PNR_VERSION))

$(CLUSTER_BUILD)/views/stash_tile.lef: $(CLUSTER_BUILD)/views.sha
	$(call PNR_STAGE,flow/stash_cluster/abstract.tcl,$(CLUSTER_BUILD)/views,TILE_DB=$(CLUSTER_TILE_DB) ABSTRACT_LEF=$@)

# Floorplan, pins and power grid
$(CLUSTER_BUILD)/floorplan.sha: $(CLUSTER_NETLIST) $(CLUSTER_TILE_LEF) FORCE
	$(call content_stamp,$(CLUSTER_NETLIST) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_SLOW_LIB) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/floorplan.tcl flow/stash_cluster/pdn.tcl \
	  $(CLUSTER_LIB_TCL) flow/lib/scan.tcl,$(PNR_VERSION))

$(CLUSTER_BUILD)/floorplan/stash_cluster.odb: $(CLUSTER_BUILD)/floorplan.sha
	$(call PNR_STAGE,flow/stash_cluster/floorplan.tcl,$(CLUSTER_BUILD)/floorplan,$(CLUSTER_ENV))

# Placement by the common stage
$(CLUSTER_BUILD)/place.sha: $(CLUSTER_BUILD)/floorplan/stash_cluster.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_SLOW_LIB) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl $(CLUSTER_LIB_TCL) flow/lib/place.tcl,$(PNR_VERSION))

$(CLUSTER_BUILD)/place/stash_cluster.odb: $(CLUSTER_BUILD)/place.sha
	$(call PNR_STAGE,flow/lib/place.tcl,$(CLUSTER_BUILD)/place,$(CLUSTER_ENV))

$(CLUSTER_BUILD)/place/stash_cluster.png: $(CLUSTER_BUILD)/place/stash_cluster.odb
	$(call DRAW,$(CLUSTER_BUILD)/place/stash_cluster.def,$@,BLOCK_LEFS="$(CLUSTER_TILE_LEF) views/cluster_pll/cluster_pll.lef")
