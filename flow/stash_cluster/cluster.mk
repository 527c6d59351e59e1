# Cluster flow

CLUSTER_BUILD := $(BUILD)/stash_cluster
CLUSTER_RTL := rtl/stash_cluster.v $(sort $(wildcard rtl/spine/*.v)) $(sort $(wildcard rtl/common/*.v))
CLUSTER_SDC := $(wildcard constraints/stash_cluster/*.sdc)
CLUSTER_PLL := $(sort $(wildcard views/cluster_pll/cluster_pll.lef views/cluster_pll/cluster_pll_*.lib))
CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/stash_cluster.v

# The tile stands in the top as a box: its RTL gives the ports, and the
# tile flow's views give the layout its LEF and every step its timing, with
# synthesis at the slow corner. Each view is an input of synthesis, so a new
# tile view reruns the top from there. The tile's views stage writes the
# Liberty files with the LEF, which stands for all of them as a target.
# setup.tcl finds the same files beside the top's build folder.
CLUSTER_TILE_PORTS := rtl/tile/stash_tile.v
CLUSTER_TILE_LEF := $(TILE_BUILD)/views/stash_tile.lef
CLUSTER_TILE_LIBS := $(foreach corner,slow typical fast,$(TILE_BUILD)/views/stash_tile_$(corner).lib)
CLUSTER_TILE_GDS := $(TILE_BUILD)/final/stash_tile.gds
CLUSTER_TILE_VIEWS := $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIBS)

CLUSTER_ENV := BLOCK_DIR=flow/stash_cluster BUILD_DIR=$(CLUSTER_BUILD) NETLIST=$(CLUSTER_NETLIST) \
  PNR_OPTIONS=tools/pnr_options.tcl
CLUSTER_LIB_TCL := flow/lib/views.tcl flow/lib/common.tcl tools/pnr_options.tcl
CLUSTER_DRAW_ENV := BLOCK_LEFS="$(CLUSTER_TILE_LEF) views/cluster_pll/cluster_pll.lef"

# Budget-driven placement and repair (run cluster-22, off by default):
# TILE_BUDGET=1 has placement, the tree and global routing time the tile
# through a view of its port budgets, and LONG_NET_UM puts the nets that
# span that many um on M6 and M7. The later stages time the real views.
# Both count among the stages' inputs only when set.
LONG_NET_UM ?= 0
CLUSTER_BUDGET_VIEW := $(CLUSTER_BUILD)/budget/stash_tile_slow.lib
CLUSTER_BUDGET_ENV := $(if $(TILE_BUDGET),TILE_BUDGET_VIEW=$(CLUSTER_BUDGET_VIEW)) LONG_NET_UM=$(LONG_NET_UM)
CLUSTER_BUDGET_STAMP := $(if $(TILE_BUDGET),$(CLUSTER_BUDGET_VIEW))
CLUSTER_BUDGET_SETTING := $(if $(TILE_BUDGET), budget)$(if $(filter-out 0,$(LONG_NET_UM)), long nets $(LONG_NET_UM) um)

$(CLUSTER_BUDGET_VIEW): $(TILE_BUILD)/views/stash_tile_slow.lib constraints/stash_tile/interfaces.sdc flow/lib/budget_view.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) flow/lib/budget_view.py $< constraints/stash_tile/interfaces.sdc $@

$(CLUSTER_BUILD)/place.sha: $(CLUSTER_BUDGET_STAMP)

.PHONY: cluster cluster-synth cluster-floorplan cluster-place cluster-cts cluster-route cluster-eco cluster-final cluster-timing cluster-pll-supply cluster-spef cluster-bumps cluster-views
.PHONY: cluster-supply-drop

cluster: cluster-timing
cluster-synth: $(CLUSTER_NETLIST)
cluster-floorplan: $(CLUSTER_BUILD)/floorplan/stash_cluster.odb
cluster-place: $(CLUSTER_BUILD)/place/stash_cluster.odb $(CLUSTER_BUILD)/place/stash_cluster.png
cluster-cts: $(CLUSTER_BUILD)/cts/stash_cluster.odb $(CLUSTER_BUILD)/cts/stash_cluster.png
cluster-route: $(CLUSTER_BUILD)/route/stash_cluster.odb $(CLUSTER_BUILD)/route/stash_cluster.png
cluster-eco: $(CLUSTER_BUILD)/eco/stash_cluster.odb
cluster-final: $(CLUSTER_BUILD)/final/stash_cluster.gds
cluster-timing: $(CLUSTER_BUILD)/timing/report.txt
cluster-pll-supply: $(CLUSTER_BUILD)/pll_supply/VDD_PLL.voltage.csv
cluster-spef: $(CLUSTER_BUILD)/spef/stash_cluster.spef
cluster-views: $(CLUSTER_BUILD)/views/stash_cluster.lef

# Copy the bumps that the power grid stage lays into the sign-off
# configuration, whose rebuilt check compares the two
cluster-bumps: $(CLUSTER_BUILD)/floorplan/stash_cluster.odb
	cp $(CLUSTER_BUILD)/floorplan/bumps.toml signoff/stash_cluster.bumps.toml

# Synthesis of the spine, with the tile and the PLL as boxes timed by their
# slow views. Each stamp holds the hash of its inputs (content_stamp of the
# tile's include), so a stage is redone only when their content changes.
# Parameters of the top count among synthesis inputs only when set, so the
# default build keeps its stamp
$(CLUSTER_BUILD)/synth.sha: $(CLUSTER_TILE_LEF) FORCE
	$(call content_stamp,$(CLUSTER_RTL) $(CLUSTER_TILE_PORTS) $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  tools/synth.tcl flow/lib/views.tcl,$(SYNTH_VERSION)$(if $(SYNTH_PARAMETERS), $(SYNTH_PARAMETERS)))

$(CLUSTER_NETLIST): export SYNTH_BLACKBOXES := stash_tile
$(CLUSTER_NETLIST): export SYNTH_EXTRA_LIBS := views/cluster_pll/cluster_pll_ss.lib $(word 1,$(CLUSTER_TILE_LIBS))
$(CLUSTER_NETLIST): $(CLUSTER_BUILD)/synth.sha
	$(call SYNTHESIZE,stash_cluster,$(CLUSTER_BUILD)/synth,constraints/stash_cluster/flow.sdc,$(CLUSTER_RTL) $(CLUSTER_TILE_PORTS))

# Floorplan, pins and power grid
$(CLUSTER_BUILD)/floorplan.sha: $(CLUSTER_NETLIST) FORCE
	$(call content_stamp,$(CLUSTER_NETLIST) $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/floorplan.tcl flow/stash_cluster/pdn.tcl \
	  $(CLUSTER_LIB_TCL) flow/lib/scan.tcl,$(PNR_VERSION))

$(CLUSTER_BUILD)/floorplan/stash_cluster.odb: $(CLUSTER_BUILD)/floorplan.sha
	$(call PNR_STAGE,flow/stash_cluster/floorplan.tcl,$(CLUSTER_BUILD)/floorplan,$(CLUSTER_ENV))

# Placement by the common stage
$(CLUSTER_BUILD)/place.sha: $(CLUSTER_BUILD)/floorplan/stash_cluster.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/place.tcl $(CLUSTER_LIB_TCL) flow/lib/scan.tcl flow/lib/place.tcl \
	  $(CLUSTER_BUDGET_STAMP),$(PNR_VERSION)$(CLUSTER_BUDGET_SETTING))

$(CLUSTER_BUILD)/place/stash_cluster.odb: $(CLUSTER_BUILD)/place.sha
	$(call PNR_STAGE,flow/lib/place.tcl,$(CLUSTER_BUILD)/place,$(CLUSTER_ENV) $(CLUSTER_BUDGET_ENV))

$(CLUSTER_BUILD)/place/stash_cluster.png: $(CLUSTER_BUILD)/place/stash_cluster.odb
	$(call DRAW,$(CLUSTER_BUILD)/place/stash_cluster.def,$@,$(CLUSTER_DRAW_ENV))

# Clock plan, trees and repair after them
$(CLUSTER_BUILD)/cts.sha: $(CLUSTER_BUILD)/place/stash_cluster.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/clock.tcl flow/stash_cluster/clock_report.tcl \
	  flow/stash_cluster/cts.tcl $(CLUSTER_LIB_TCL) $(CLUSTER_BUDGET_STAMP),$(PNR_VERSION)$(CLUSTER_BUDGET_SETTING))

$(CLUSTER_BUILD)/cts/stash_cluster.odb: $(CLUSTER_BUILD)/cts.sha
	$(call PNR_STAGE,flow/stash_cluster/cts.tcl,$(CLUSTER_BUILD)/cts,$(CLUSTER_ENV) $(CLUSTER_BUDGET_ENV))

$(CLUSTER_BUILD)/cts/stash_cluster.png: $(CLUSTER_BUILD)/cts/stash_cluster.odb
	$(call DRAW,$(CLUSTER_BUILD)/cts/stash_cluster.def,$@,$(CLUSTER_DRAW_ENV))

# Global route, its congestion map, and detailed route
$(CLUSTER_BUILD)/route.sha: $(CLUSTER_BUILD)/cts/stash_cluster.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/route.tcl flow/stash_cluster/clock_report.tcl \
	  flow/stash_cluster/route_usage.py $(CLUSTER_LIB_TCL) flow/lib/congestion_map.py \
	  $(CLUSTER_BUDGET_STAMP),$(PNR_VERSION)$(CLUSTER_BUDGET_SETTING))

$(CLUSTER_BUILD)/route/stash_cluster.odb: $(CLUSTER_BUILD)/route.sha
	$(call PNR_STAGE,flow/stash_cluster/route.tcl,$(CLUSTER_BUILD)/route,$(CLUSTER_ENV) $(CLUSTER_BUDGET_ENV))

$(CLUSTER_BUILD)/route/stash_cluster.png: $(CLUSTER_BUILD)/route/stash_cluster.odb
	$(call DRAW,$(CLUSTER_BUILD)/route/stash_cluster.def,$@,$(CLUSTER_DRAW_ENV))

# The last repair, on the routed database and its extracted wires.
# ECO_HOLD_MISSED_ONLY=1 (run cluster-23, off by default) has its hold
# repair pad only the ends under the margin, and counts among the stage's
# inputs only when set.
ECO_HOLD_MISSED_ONLY ?=
CLUSTER_ECO_ENV := $(if $(filter 1,$(ECO_HOLD_MISSED_ONLY)),ECO_HOLD_MISSED_ONLY=1)
CLUSTER_ECO_SETTING := $(if $(filter 1,$(ECO_HOLD_MISSED_ONLY)), hold missed only)

$(CLUSTER_BUILD)/eco.sha: $(CLUSTER_BUILD)/route/stash_cluster.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/eco.tcl flow/stash_cluster/clock_report.tcl \
	  $(CLUSTER_LIB_TCL),$(PNR_VERSION)$(CLUSTER_ECO_SETTING))

$(CLUSTER_BUILD)/eco/stash_cluster.odb: $(CLUSTER_BUILD)/eco.sha
	$(call PNR_STAGE,flow/stash_cluster/eco.tcl,$(CLUSTER_BUILD)/eco,$(CLUSTER_ENV) $(CLUSTER_ECO_ENV))

# Fill, final database, netlist, and the GDS with the tile's merged in
$(CLUSTER_BUILD)/final.sha: $(CLUSTER_BUILD)/eco/stash_cluster.odb $(CLUSTER_TILE_GDS) FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_VIEWS) $(CLUSTER_TILE_GDS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/finish.tcl flow/stash_cluster/clock_report.tcl \
	  flow/stash_cluster/gds_merge.py $(CLUSTER_LIB_TCL),$(PNR_VERSION))

$(CLUSTER_BUILD)/final/stash_cluster.gds: $(CLUSTER_BUILD)/final.sha
	$(call PNR_STAGE,flow/stash_cluster/finish.tcl,$(CLUSTER_BUILD)/final,$(CLUSTER_ENV))

# The final layout timed against the three modes' hand-off SDC files alone,
# whose report the CI gate reads
$(CLUSTER_BUILD)/timing.sha: $(CLUSTER_BUILD)/final/stash_cluster.gds FORCE
	$(call content_stamp,$(CLUSTER_BUILD)/final/stash_cluster.odb $(CLUSTER_BUILD)/final/report.txt \
	  $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) flow/stash_cluster/setup.tcl flow/stash_cluster/timing.tcl \
	  $(CLUSTER_LIB_TCL),$(PNR_VERSION))

$(CLUSTER_BUILD)/timing/report.txt: $(CLUSTER_BUILD)/timing.sha
	$(call PNR_STAGE,flow/stash_cluster/timing.tcl,$(CLUSTER_BUILD)/timing,$(CLUSTER_ENV))

# The PLL supply's static drop by the router's grid analysis, for the own
# check, since sign-off's IR run is refused at the top
$(CLUSTER_BUILD)/pll_supply.sha: $(CLUSTER_BUILD)/final/stash_cluster.gds FORCE
	$(call content_stamp,$(CLUSTER_BUILD)/final/stash_cluster.odb $(CLUSTER_BUILD)/floorplan/bumps.toml \
	  $(CLUSTER_TILE_VIEWS) $(CLUSTER_PLL) flow/stash_cluster/setup.tcl flow/stash_cluster/pll_supply.tcl \
	  $(CLUSTER_LIB_TCL),$(PNR_VERSION))

$(CLUSTER_BUILD)/pll_supply/VDD_PLL.voltage.csv: $(CLUSTER_BUILD)/pll_supply.sha
	$(call PNR_STAGE,flow/stash_cluster/pll_supply.tcl,$(CLUSTER_BUILD)/pll_supply,$(CLUSTER_ENV))

# The core rails' static drop by the router's grid analysis, with each
# tile's sign-off power spread along its supply straps in segments of
# SUPPLY_DROP_SEGMENT um (0 takes each strap whole), and the spine's cells
# at the workload's loaded window, which make idle-power writes. An empty
# SUPPLY_DROP_SAIF takes the default activity.
SUPPLY_DROP_DIR ?= $(CLUSTER_BUILD)/supply_drop
SUPPLY_DROP_SEGMENT ?= 2.16
SUPPLY_DROP_TILE_REPORT ?= $(BUILD)/signoff/stash_tile/report.json
SUPPLY_DROP_SAIF ?= $(BUILD)/figures/stash_cluster+stash_tile/idle_power/load.pins.saif
SUPPLY_DROP_THREADS ?= 2
SUPPLY_DROP_ENV = $(CLUSTER_ENV) SUPPLY_DROP_DIR=$(SUPPLY_DROP_DIR) SUPPLY_SEGMENT=$(SUPPLY_DROP_SEGMENT) \
  SUPPLY_TILE_REPORT=$(SUPPLY_DROP_TILE_REPORT) SUPPLY_SAIF=$(SUPPLY_DROP_SAIF)
SUPPLY_DROP_CSVS := $(SUPPLY_DROP_DIR)/VDD.voltage.csv $(SUPPLY_DROP_DIR)/VSS.voltage.csv

cluster-supply-drop: $(SUPPLY_DROP_CSVS)

$(SUPPLY_DROP_DIR).sha: $(CLUSTER_BUILD)/final/stash_cluster.gds FORCE
	@for input in $(SUPPLY_DROP_TILE_REPORT) $(SUPPLY_DROP_SAIF); do \
	  test -s $$input || { echo "supply drop: ERROR cannot read $$input"; exit 2; }; \
	done
	$(call content_stamp,$(CLUSTER_BUILD)/final/stash_cluster.odb $(CLUSTER_BUILD)/floorplan/bumps.toml \
	  $(SUPPLY_DROP_TILE_REPORT) $(SUPPLY_DROP_SAIF) $(CLUSTER_TILE_VIEWS) $(CLUSTER_SDC) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/stash_cluster/supply_drop.tcl $(CLUSTER_LIB_TCL),$(PNR_VERSION) \
	  $(SUPPLY_DROP_SEGMENT) $(or $(SUPPLY_DROP_SAIF),default activity))

# Solve VDD and VSS side by side, each in a session of its own
$(SUPPLY_DROP_CSVS) &: $(SUPPLY_DROP_DIR).sha
	@echo "layout: flow/stash_cluster/supply_drop.tcl into $(SUPPLY_DROP_DIR), VDD and VSS side by side"
	@nets=(VDD VSS); pids=(); \
	for net in $${nets[@]}; do \
	  mkdir -p $(SUPPLY_DROP_DIR)/$$net; \
	  env $(SUPPLY_DROP_ENV) SUPPLY_NET=$$net $(TIME) -o $(SUPPLY_DROP_DIR)/$$net/time.txt \
	    $(PNR) -threads $(SUPPLY_DROP_THREADS) -no_splash -exit flow/stash_cluster/supply_drop.tcl \
	    > $(SUPPLY_DROP_DIR)/$$net/stage.log 2>&1 & \
	  pids+=($$!); \
	done; \
	failed=0; \
	for index in 0 1; do \
	  net=$${nets[$$index]}; \
	  wait $${pids[$$index]}; status=$$?; \
	  echo "layout: $$net ended with exit $$status, $$(tail -n 1 $(SUPPLY_DROP_DIR)/$$net/time.txt), log in $(SUPPLY_DROP_DIR)/$$net/stage.log"; \
	  grep -E '^(supply drop: |Percentage drop)' $(SUPPLY_DROP_DIR)/$$net/stage.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(SUPPLY_DROP_DIR)/$$net/stage.log; failed=1; fi; \
	done; \
	exit $$failed

# Parasitics of the final layout, for the hand-off
$(CLUSTER_BUILD)/spef.sha: $(CLUSTER_BUILD)/final/stash_cluster.gds FORCE
	$(call content_stamp,$(CLUSTER_BUILD)/final/stash_cluster.odb $(CLUSTER_TILE_VIEWS) $(CLUSTER_PLL) \
	  flow/stash_cluster/setup.tcl flow/lib/spef.tcl $(CLUSTER_LIB_TCL),$(PNR_VERSION))

$(CLUSTER_BUILD)/spef/stash_cluster.spef: $(CLUSTER_BUILD)/spef.sha
	$(call PNR_STAGE,flow/lib/spef.tcl,$(CLUSTER_BUILD)/spef,$(CLUSTER_ENV))

# Timing views and abstract of the top for the hand-off, one session a
# corner; the slow one writes the LEF
$(CLUSTER_BUILD)/views.sha: $(CLUSTER_BUILD)/final/stash_cluster.gds FORCE
	$(call content_stamp,$(CLUSTER_BUILD)/final/stash_cluster.odb $(CLUSTER_TILE_VIEWS) $(CLUSTER_PLL) $(CLUSTER_SDC) \
	  flow/stash_cluster/setup.tcl flow/lib/abstract.tcl $(CLUSTER_LIB_TCL),$(PNR_VERSION))

$(CLUSTER_BUILD)/views/stash_cluster.lef: $(CLUSTER_BUILD)/views.sha
	$(call PNR_STAGE,flow/lib/abstract.tcl,$(CLUSTER_BUILD)/views/slow,$(CLUSTER_ENV) VIEW_CORNER=slow)
	$(call PNR_STAGE,flow/lib/abstract.tcl,$(CLUSTER_BUILD)/views/typical,$(CLUSTER_ENV) VIEW_CORNER=typical)
	$(call PNR_STAGE,flow/lib/abstract.tcl,$(CLUSTER_BUILD)/views/fast,$(CLUSTER_ENV) VIEW_CORNER=fast)
