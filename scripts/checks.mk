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

# Own figures across both levels: flat timing, clock skew and idle power
# read the files that a whole sign-off run of each level leaves behind. The
# PLL supply drop reads the router's grid analysis of the final top, since
# sign-off's IR run of the top is refused on the locked limits.

FIGURES_TILE_RUN ?= $(BUILD)/signoff/stash_tile
FIGURES_TOP_RUN ?= $(BUILD)/signoff/stash_cluster
# Results go into a folder named by the two runs, so that a change of run
# never reuses another run's results
FIGURES_BUILD := $(BUILD)/figures/$(notdir $(FIGURES_TOP_RUN))+$(notdir $(FIGURES_TILE_RUN))
FIGURES_STA ?= sta -no_init -no_splash -threads 4 -exit
FIGURES_ENV = FLAT_TOP_RUN=$(FIGURES_TOP_RUN) FLAT_TILE_RUN=$(FIGURES_TILE_RUN) FLAT_TILES=$(TILES)

# Workload activity for the idle power, from the simulator
include tools/power.mk

# Flat sessions, one for each mode and corner; the functional ones also
# measure the clock skew
FLAT_DIR := $(FIGURES_BUILD)/flat
FLAT_SESSIONS := func_SS shift_SS capture_SS func_FF shift_FF capture_FF
FLAT_INPUTS := $(FIGURES_TOP_RUN)/layout/final.v $(FIGURES_TILE_RUN)/layout/final.v \
  $(wildcard constraints/stash_cluster/*.sdc) scripts/flat_session.tcl scripts/flat_timing.tcl scripts/clock_skew.tcl

# Idle power
IDLE_POWER_DIR := $(FIGURES_BUILD)/idle_power
IDLE_POWER_NETLISTS := --netlist $(FIGURES_TOP_RUN)/layout/final.v --netlist $(FIGURES_TILE_RUN)/layout/final.v

.PHONY: flat-timing clock-skew idle-power pll-drop combined-drop supply-drop test-own-figures
.PHONY: test-flat-timing test-clock-skew test-idle-power test-pll-drop test-combined-drop test-supply-drop

# A session fails here only when it could not judge (exit 2 or a crash);
# its verdicts are read by the targets below
$(FLAT_DIR)/%.log: $(FLAT_INPUTS) $(FIGURES_TOP_RUN)/parasitics/SS.spef $(FIGURES_TOP_RUN)/parasitics/FF.spef
	@mkdir -p $(FLAT_DIR)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	echo "flat session: mode $$mode, corner $$corner, log in $@"; \
	start=$$(date +%s); \
	env $(FIGURES_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SKEW=$$([ $$mode = func ] && echo 1 || echo 0) \
	  FLAT_WORK=$(FLAT_DIR)/work_$$corner FLAT_OUT=$(FLAT_DIR) \
	  $(FIGURES_STA) scripts/flat_timing.tcl > $@.part 2>&1; \
	status=$$?; \
	grep -E '^(flat timing|clock skew): ' $@.part | grep -v 'tile parasitics'; \
	echo "flat session: $* ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -gt 1 ] || ! grep -Eq '^flat timing: (PASS|FAIL) ' $@.part; then \
	  echo "flat session: ERROR $* did not reach a verdict, see $@.part"; exit 2; \
	fi; \
	mv $@.part $@

flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_SESSIONS)))
	@echo "flat timing: mode, corner, check, WNS (ps), TNS (ps), violating endpoints"
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.tsv) | sed 's/^/    /'
	@grep -h -E '^flat timing: (PASS|FAIL) ' $^
	@! grep -q -E '^flat timing: FAIL ' $^

# Tile boundary: the top's sign-off netlist and parasitics, with each tile
# as its timing view, against the tile's own port budgets. The functional
# pins are judged in func, the scan pins in shift and the scan enable in
# capture, at SS for the latest and at FF for the earliest times.
TILE_BOUNDARY_VIEWS ?= $(BUILD)/stash_tile/views
TILE_BOUNDARY_DIR ?= $(FIGURES_BUILD)/tile_boundary
TILE_BOUNDARY_SESSIONS := func_SS func_FF shift_SS shift_FF capture_SS capture_FF
TILE_BOUNDARY_ENV = BOUNDARY_TOP_RUN=$(FIGURES_TOP_RUN) BOUNDARY_TILE_RUN=$(FIGURES_TILE_RUN) \
  BOUNDARY_TILE_VIEWS=$(TILE_BOUNDARY_VIEWS) BOUNDARY_TILES=$(TILES)
TILE_BOUNDARY_INPUTS := $(FIGURES_TOP_RUN)/layout/final.v $(FIGURES_TOP_RUN)/parasitics/SS.spef \
  $(FIGURES_TOP_RUN)/parasitics/FF.spef $(TILE_BOUNDARY_VIEWS)/stash_tile_slow.lib $(TILE_BOUNDARY_VIEWS)/stash_tile_fast.lib \
  $(wildcard constraints/stash_cluster/*.sdc constraints/stash_tile/*.sdc) scripts/tile_boundary.tcl

.PHONY: tile-boundary test-tile-boundary

# A session fails here only when it could not judge; the verdicts are read
# by tile-boundary
$(TILE_BOUNDARY_DIR)/%.log: $(TILE_BOUNDARY_INPUTS)
	@mkdir -p $(TILE_BOUNDARY_DIR)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	echo "tile boundary: mode $$mode, corner $$corner, log in $@"; \
	env $(TILE_BOUNDARY_ENV) BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner \
	  BOUNDARY_WORK=$(TILE_BOUNDARY_DIR)/work_$$corner BOUNDARY_OUT=$(TILE_BOUNDARY_DIR) \
	  $(FIGURES_STA) scripts/tile_boundary.tcl > $@.part 2>&1; \
	status=$$?; \
	grep -E '^tile boundary: ' $@.part | grep -v '/clk at '; \
	if [ $$status -gt 1 ] || ! grep -Eq '^tile boundary: (PASS|FAIL) ' $@.part; then \
	  echo "tile boundary: ERROR $* did not reach a verdict (exit $$status), see $@.part"; exit 2; \
	fi; \
	mv $@.part $@

tile-boundary: $(addprefix $(TILE_BOUNDARY_DIR)/,$(addsuffix .log,$(TILE_BOUNDARY_SESSIONS)))
	@echo "tile boundary: mode, corner, group, direction, side, worst (ps), budget (ps), pin, pins outside, pins, verdict"
	@cat $(foreach session,$(TILE_BOUNDARY_SESSIONS),$(TILE_BOUNDARY_DIR)/$(session)/summary.tsv) | sed 's/^/    /'
	@grep -h -E '^tile boundary: (PASS|FAIL) ' $^
	@! grep -q -E '^tile boundary: FAIL ' $^

test-tile-boundary:
	@env $(TILE_BOUNDARY_ENV) FIGURES_STA="$(FIGURES_STA)" TEST_DIR=$(TILE_BOUNDARY_DIR)/test \
	  scripts/test_tile_boundary.sh

# Budget room: the tile's own slack through each pin group against the
# budgets of its SDC, from its sign-off netlist and parasitics. Setup at SS
# tells how far a maximum budget can grow, hold at FF how far a minimum can
# fall.
BUDGET_ROOM_DIR ?= $(BUILD)/figures/$(notdir $(FIGURES_TILE_RUN))/budget_room
BUDGET_ROOM_INPUTS := $(FIGURES_TILE_RUN)/layout/final.v $(FIGURES_TILE_RUN)/parasitics/SS.spef \
  $(FIGURES_TILE_RUN)/parasitics/FF.spef $(wildcard constraints/stash_tile/*.sdc) scripts/tile_budget_room.tcl

.PHONY: tile-budget-room test-tile-budget-room

$(BUDGET_ROOM_DIR)/%.log: $(BUDGET_ROOM_INPUTS)
	@mkdir -p $(BUDGET_ROOM_DIR)
	@echo "budget room: corner $*, log in $@"
	@env ROOM_CORNER=$* ROOM_TILE_RUN=$(FIGURES_TILE_RUN) ROOM_OUT=$(BUDGET_ROOM_DIR) \
	  $(FIGURES_STA) scripts/tile_budget_room.tcl > $@.part 2>&1; \
	status=$$?; \
	grep -E '^budget room: ' $@.part; \
	if [ $$status -ne 0 ] || ! grep -Eq '^budget room: [0-9]+ groups and directions written' $@.part; then \
	  echo "budget room: ERROR corner $* did not finish (exit $$status), see $@.part"; exit 2; \
	fi; \
	mv $@.part $@

tile-budget-room: $(BUDGET_ROOM_DIR)/SS.log $(BUDGET_ROOM_DIR)/FF.log

# The report must stop with exit 2 on a tile run without parasitics
test-tile-budget-room:
	@mkdir -p $(BUDGET_ROOM_DIR)/test/parasitics $(BUDGET_ROOM_DIR)/test/layout
	@cp $(FIGURES_TILE_RUN)/layout/final.v $(BUDGET_ROOM_DIR)/test/layout/final.v
	@rm -f $(BUDGET_ROOM_DIR)/test/parasitics/SS.spef
	@echo "test: budget room on a tile run without its SPEF"
	@env ROOM_CORNER=SS ROOM_TILE_RUN=$(BUDGET_ROOM_DIR)/test ROOM_OUT=$(BUDGET_ROOM_DIR)/test \
	  $(FIGURES_STA) scripts/tile_budget_room.tcl > $(BUDGET_ROOM_DIR)/test/missing_spef.log 2>&1; \
	status=$$?; \
	grep -E '^budget room: ' $(BUDGET_ROOM_DIR)/test/missing_spef.log | sed 's/^/    /'; \
	if [ $$status -eq 2 ] && grep -q '^budget room: ERROR cannot read .*SS.spef' $(BUDGET_ROOM_DIR)/test/missing_spef.log; then \
	  echo "test: budget room stopped as expected (exit 2)"; \
	else \
	  echo "test: FAIL budget room ended with exit $$status on a missing SPEF, 2 wanted"; exit 1; \
	fi

clock-skew: $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log
	@for log in $^; do \
	  grep -q -E '^clock skew: (PASS|FAIL) ' $$log || { echo "clock skew: ERROR no skew verdict in $$log"; exit 2; }; \
	done
	@grep -h -E '^clock skew: (PASS|FAIL) ' $^
	@! grep -q -E '^clock skew: FAIL ' $^

idle-power: $(POWER_SIM_DIR)/idle.saif $(POWER_SIM_DIR)/load.saif
	@mkdir -p $(IDLE_POWER_DIR)
	@# The tiles sleep through the idle window, so only the top's nets there
	@# are held to the limit on time at X
	@for window in idle load; do \
	  $(CHECK_PYTHON) scripts/saif_pins.py $(IDLE_POWER_NETLISTS) --top stash_cluster --scope $(POWER_SIM_SCOPE) \
	    --saif $(POWER_SIM_DIR)/$$window.saif --output $(IDLE_POWER_DIR)/$$window.pins.saif \
	    $$([ $$window = load ] && echo --whole) || exit 2; \
	done
	@echo "idle power: log in $(IDLE_POWER_DIR)/power.log"
	@set -o pipefail; env $(FIGURES_ENV) FLAT_CORNER=TT FLAT_WORK=$(IDLE_POWER_DIR)/work POWER_OUT=$(IDLE_POWER_DIR) \
	  POWER_SCOPE=$(subst .,/,$(POWER_SIM_SCOPE)) POWER_IDLE_SAIF=$(IDLE_POWER_DIR)/idle.pins.saif \
	  POWER_LOAD_SAIF=$(IDLE_POWER_DIR)/load.pins.saif \
	  $(FIGURES_STA) scripts/idle_power.tcl 2>&1 | tee $(IDLE_POWER_DIR)/power.log | grep -v -E '^Warning|tile parasitics'

pll-drop: cluster-pll-supply
	$(CHECK_PYTHON) scripts/pll_drop.py $(BUILD)/stash_cluster/pll_supply --net VDD_PLL --supply 0.7 --limit-pct 2.0

# The core rails at the top by the router's grid analysis, with each tile's
# current spread along its supply straps, alone and with the tile's own drop
supply-drop: cluster-supply-drop
	$(CHECK_PYTHON) scripts/supply_drop.py $(SUPPLY_DROP_DIR) --tile-report $(SUPPLY_DROP_TILE_REPORT) \
	  --tiles $(TILES) --supply 0.7 --limit-pct 1.5 --combined-limit-pct 2.5

# Worst tile's own drop plus the top's drop at that tile's pins, per rail,
# from the two levels' sign-off runs
combined-drop:
	$(CHECK_PYTHON) scripts/combined_drop.py --tile-report $(FIGURES_TILE_RUN)/report.json \
	  --top-ir $(FIGURES_TOP_RUN)/ir --tiles $(TILES) --supply 0.7 --limit-pct 2.5

# Each figure's script is seen to fail on a damaged input
test-own-figures: test-flat-timing test-clock-skew test-idle-power test-pll-drop test-combined-drop test-supply-drop

test-idle-power: $(POWER_SIM_DIR)/idle.saif $(POWER_SIM_DIR)/load.saif

test-flat-timing test-clock-skew test-idle-power:
	@env $(FIGURES_ENV) FIGURES_STA="$(FIGURES_STA)" CHECK_PYTHON="$(CHECK_PYTHON)" TEST_DIR=$(FIGURES_BUILD)/$@ \
	  POWER_SIM_DIR=$(POWER_SIM_DIR) POWER_SIM_SCOPE=$(POWER_SIM_SCOPE) \
	  scripts/$(subst -,_,$@).sh

test-pll-drop:
	@CHECK_PYTHON="$(CHECK_PYTHON)" scripts/test_pll_drop.sh

test-combined-drop:
	@CHECK_PYTHON="$(CHECK_PYTHON)" scripts/test_combined_drop.sh

test-supply-drop:
	@CHECK_PYTHON="$(CHECK_PYTHON)" scripts/test_supply_drop.sh
