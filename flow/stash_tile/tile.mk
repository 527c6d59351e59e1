# Tile flow

TILE_BUILD := $(BUILD)/stash_tile
TILE_RTL := $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/common/*.v))
TILE_SDC := $(wildcard constraints/stash_tile/*.sdc)
TILE_FLOW := flow/stash_tile/setup.tcl flow/stash_tile/floorplan.tcl
TILE_ENV := BLOCK_DIR=flow/stash_tile BUILD_DIR=$(TILE_BUILD) NETLIST=$(TILE_BUILD)/synth/stash_tile.v
TILE_SYNTH_ENV := SYNTH_KEEP_MODULES=array_read_mux

.PHONY: tile tile-synth tile-floorplan tile-place FORCE
FORCE:

tile: tile-place
tile-synth: $(TILE_BUILD)/synth/stash_tile.v
tile-floorplan: $(TILE_BUILD)/floorplan/stash_tile.odb
tile-place: $(TILE_BUILD)/place/stash_tile.odb $(TILE_BUILD)/place/stash_tile.png

# A stage is redone when the content of its inputs changes. Each stamp holds
# the hash of its inputs and is rewritten only when that hash differs, so a
# stage whose inputs came out the same stops the rebuild there.
# $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "inputs changed: $@"; fi
endef

$(TILE_BUILD)/synth.sha: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/lib/views.tcl,$(SYNTH_VERSION) $(TILE_SYNTH_ENV))

$(TILE_BUILD)/synth/stash_tile.v: $(TILE_BUILD)/synth.sha
	$(call SYNTHESIZE,stash_tile,$(TILE_BUILD)/synth,constraints/stash_tile/flow.sdc,$(TILE_RTL),$(TILE_SYNTH_ENV))

$(TILE_BUILD)/floorplan.sha: $(TILE_BUILD)/synth/stash_tile.v FORCE
	$(call content_stamp,$< $(TILE_SDC) $(TILE_FLOW) flow/lib/views.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl,$(PNR_VERSION))

$(TILE_BUILD)/floorplan/stash_tile.odb: $(TILE_BUILD)/floorplan.sha
	$(call PNR_STAGE,flow/lib/floorplan.tcl,$(TILE_BUILD)/floorplan,$(TILE_ENV))

$(TILE_BUILD)/place.sha: $(TILE_BUILD)/floorplan/stash_tile.odb FORCE
	$(call content_stamp,$< $(TILE_SDC) flow/stash_tile/setup.tcl flow/lib/views.tcl flow/lib/common.tcl flow/lib/place.tcl,$(PNR_VERSION))

$(TILE_BUILD)/place/stash_tile.odb: $(TILE_BUILD)/place.sha
	$(call PNR_STAGE,flow/lib/place.tcl,$(TILE_BUILD)/place,$(TILE_ENV))

$(TILE_BUILD)/place/stash_tile.png: $(TILE_BUILD)/place/stash_tile.odb
	$(call DRAW,$(TILE_BUILD)/place/stash_tile.def,$@)
