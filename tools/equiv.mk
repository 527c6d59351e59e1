# Equivalence of each level's last netlist and its RTL

EQUIV := eqcheck
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200

# Stages in flow order. Without EQUIV_STAGE the check takes the latest of
# these whose netlist or database exists, and placement when none does.
EQUIV_STAGES ?= synth floorplan place cts route final
EQUIV_STAGE ?=
equiv_file = $(BUILD)/$(1)/$(2)/$(1).$(if $(filter synth,$(2)),v,odb)
equiv_latest = $(or $(lastword $(foreach stage,$(EQUIV_STAGES),$(if $(wildcard $(call equiv_file,$(1),$(stage))),$(stage)))),place)
equiv_stage = $(or $(EQUIV_STAGE),$(call equiv_latest,$(1)))
equiv_netlist = $(BUILD)/$(1)/$(call equiv_stage,$(1))/$(1).v

# The stages of synthesis guide the proof's search (nothing in them is
# believed). They come from the flow where its synthesis keeps them, and
# otherwise from the same synthesis run again here.
equiv_hints = $(if $(wildcard $(BUILD)/$(1)/synth/stages/hints.lec),$(BUILD)/$(1)/synth/stages,$(EQUIV_BUILD)/$(1)/synth/stages)

# Synthesis again, with its stages kept
# $(call EQUIV_SYNTHESIZE,TOP,SDC,RTL_FILES,ENVIRONMENT)
define EQUIV_SYNTHESIZE
	@mkdir -p $(EQUIV_BUILD)/$(1)/synth
	@echo "hints: synthesis of $(1) again into $(EQUIV_BUILD)/$(1)/synth, with its stages"
	env $(4) $(TIME) -o $(EQUIV_BUILD)/$(1)/synth/time.txt \
	  $(SYNTH) tools/equiv_hints.tcl $(1) $(EQUIV_BUILD)/$(1)/synth $(2) $(EQUIV_THREADS) $(3) \
	  > $(EQUIV_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/synth/synth.log; exit 1; }
	@echo "hints: $$(cat $(EQUIV_BUILD)/$(1)/synth/time.txt)"
	@if cmp -s $(EQUIV_BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v; then \
	  echo "hints: the netlist is the flow's, byte for byte"; \
	else \
	  echo "hints: the netlist differs from the flow's, so the hints may not fit it"; \
	fi
endef

# Check of one level
# $(call EQUIV_RUN,TOP,NETLIST,WORK_DIR,OPTIONS)
EQUIV_RUN = tclsh tools/equiv.tcl -top $(1) -stage $(call equiv_stage,$(1)) -netlist $(2) -work $(3) \
  -hints $(call equiv_hints,$(1)) -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET) \
  -synth $(SYNTH) -equiv $(EQUIV) $(4)

EQUIV_TILE_OPTIONS = -rtl "$(TILE_RTL)" -clocks clk -constants "scan_en 0" -remove_ports scan_out

# The tiles and the PLL are compared at their pins, each read as a box from
# its slow Liberty view as in synthesis. The top has three clock inputs, so
# the control rule is off and clock-domain crossings go unchecked.
EQUIV_CLUSTER_RTL = $(CLUSTER_RTL) $(CLUSTER_TILE_PORTS)
EQUIV_CLUSTER_BOXES = views/cluster_pll/cluster_pll_ss.lib $(word 1,$(CLUSTER_TILE_LIBS))
EQUIV_CLUSTER_SYNTH_ENV = SYNTH_BLACKBOXES=stash_tile SYNTH_EXTRA_LIBS="$(EQUIV_CLUSTER_BOXES)"
EQUIV_CLUSTER_OPTIONS = -rtl "$(EQUIV_CLUSTER_RTL)" -extra_libs "$(EQUIV_CLUSTER_BOXES)" \
  -clocks "apb_clk test_clk ref_clk" -control_rule off -constants "scan_en 0" -remove_ports scan_out

.PHONY: equiv equiv-tile equiv-cluster test-equiv

equiv: equiv-tile equiv-cluster

# Netlist of a layout stage, written from its database. The final stage
# writes its own, without the fill cells.
EQUIV_WRITTEN := $(foreach level,stash_tile stash_cluster,\
  $(foreach stage,floorplan place cts route,$(BUILD)/$(level)/$(stage)/$(level).v))
$(EQUIV_WRITTEN): $(BUILD)/%.v: $(BUILD)/%.odb tools/write_netlist.tcl
	@mkdir -p $(EQUIV_BUILD)
	@echo "netlist: $< to $@"
	env NETLIST_DB=$< NETLIST_FILE=$@ $(PNR) -threads 1 -no_splash -exit tools/write_netlist.tcl \
	  > $(EQUIV_BUILD)/$(subst /,.,$(*D)).netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/$(subst /,.,$(*D)).netlist.log; exit 1; }

$(EQUIV_BUILD)/stash_tile/synth/stages/hints.lec: $(BUILD)/stash_tile/synth/stash_tile.v tools/equiv_hints.tcl tools/equiv.mk
	$(call EQUIV_SYNTHESIZE,stash_tile,constraints/stash_tile/flow.sdc,$(TILE_RTL),$(TILE_SYNTH_ENV))

$(EQUIV_BUILD)/stash_cluster/synth/stages/hints.lec: $(BUILD)/stash_cluster/synth/stash_cluster.v tools/equiv_hints.tcl tools/equiv.mk
	$(call EQUIV_SYNTHESIZE,stash_cluster,constraints/stash_cluster/func.sdc,$(EQUIV_CLUSTER_RTL),$(EQUIV_CLUSTER_SYNTH_ENV))

equiv-tile: $(call equiv_netlist,stash_tile) $(call equiv_hints,stash_tile)/hints.lec
	@echo "equivalence: stash_tile at stage $(call equiv_stage,stash_tile)"
	$(call EQUIV_RUN,stash_tile,$<,$(EQUIV_BUILD)/stash_tile/check,$(EQUIV_TILE_OPTIONS))

equiv-cluster: $(call equiv_netlist,stash_cluster) $(call equiv_hints,stash_cluster)/hints.lec
	@test -n "$(CLUSTER_RTL)" || { echo "equivalence: the top flow is missing, so stash_cluster cannot be checked"; exit 1; }
	@echo "equivalence: stash_cluster at stage $(call equiv_stage,stash_cluster)"
	$(call EQUIV_RUN,stash_cluster,$<,$(EQUIV_BUILD)/stash_cluster/check,$(EQUIV_CLUSTER_OPTIONS))

# Damage a copy of the tile netlist and expect the check to find the
# difference (exit 1). Any other end, a proof or no answer included, fails.
EQUIV_FAULT_NET ?= core_fill_valid
test-equiv: $(call equiv_netlist,stash_tile) $(call equiv_hints,stash_tile)/hints.lec
	@echo "test-equiv: inverting the driver of $(EQUIV_FAULT_NET) in a copy of $<"
	bash tools/equiv_fault.sh $< $(EQUIV_BUILD)/stash_tile/fault/stash_tile.v $(EQUIV_FAULT_NET)
	@status=0; \
	$(call EQUIV_RUN,stash_tile,$(EQUIV_BUILD)/stash_tile/fault/stash_tile.v,$(EQUIV_BUILD)/stash_tile/fault/check,$(EQUIV_TILE_OPTIONS)) \
	  || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "test-equiv: passed, the check found the fault"; \
	else \
	  echo "test-equiv: failed, the check ended with exit $$status on the damaged netlist, not 1"; exit 1; \
	fi
