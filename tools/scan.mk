# Scan shift simulation of the final netlists
#
# make scan-shift-tile        every chain of the tile
# make scan-shift-cluster     every chain of the top, through the tiles
# make test-scan-shift        the check fails on damaged tile netlists

SCAN_DIR ?= $(or $(BUILD),build)/scan
SCAN_THREADS ?= 4
SCAN_TILE_NETLIST ?= $(or $(BUILD),build)/stash_tile/final/stash_tile.v
SCAN_CLUSTER_NETLIST ?= $(or $(BUILD),build)/stash_cluster/final/stash_cluster.v
SCAN_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

# The kit's models are of the R flavour only, so the L and SL cells get
# run-time copies with the names changed
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(sort $(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_*.v)) $(SCAN_KIT_CELLS)/empty.v
SCAN_FLAVOR_MODELS := $(foreach flavor,L SL,$(patsubst $(SCAN_KIT_CELLS)/%.v,$(SCAN_DIR)/cells/%_$(flavor).v,$(SCAN_KIT_MODELS)))
SCAN_MACROS := $(sort $(wildcard views/sram/*.v))
SCAN_PLL := views/cluster_pll/cluster_pll.v

SCAN_TILE_TRACE := --clock clk --hold scan_en=1
SCAN_CLUSTER_TRACE := --clock test_clk --hold scan_en=1 scan_mode=1

.PHONY: scan-shift-tile scan-shift-cluster test-scan-shift

$(SCAN_DIR)/cells/%_L.v: $(SCAN_KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/%_SL.v: $(SCAN_KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Trace the chains, then shift through them. The simulation runs even when
# the trace finds a fault, so that both report it, and either fails the check.
# $(call SCAN_SHIFT,LEVEL,NETLIST,TOP,TRACE_OPTIONS,OTHER_FILES,OUT_DIR)
define SCAN_SHIFT
mkdir -p $(6); \
	test -s $(2) || { echo "scan shift: FAIL, no netlist $(2)"; exit 1; }; \
	echo "scan shift: $(1) netlist $(2), sha256 $$(sha256sum < $(2) | cut -c1-16), output in $(6)"; \
	start=$$(date +%s); \
	rm -f $(6)/chains.svh; \
	python3 tests/scan/scan_chains.py $(2) --top $(3) --level $(1) $(4) \
	  --lib $(SCAN_KIT_MODELS) $(SCAN_MACROS) $(5) --json $(6)/chains.json --svh $(6)/chains.svh > $(6)/trace.log 2>&1; \
	trace=$$?; \
	cat $(6)/trace.log; \
	test -s $(6)/chains.svh || { echo "scan shift: FAIL, the trace wrote no chain file"; exit 1; }; \
	printf '%s\n' $(SCAN_KIT_MODELS) $(SCAN_FLAVOR_MODELS) $(SCAN_MACROS) $(5) $(2) tests/scan/scan_shift_tb.sv > $(6)/files.f; \
	echo "scan shift: simulating, log in $(6)/sim.log"; \
	$(SCAN_SIM) -f $(6)/files.f +incdir+$(6) --top scan_shift_tb --cache $(6)/sim_cache > $(6)/sim.log 2>&1; \
	sim=$$?; \
	grep -E '^scan:|ERROR' $(6)/sim.log || tail -20 $(6)/sim.log; \
	grep -q '^scan: PASS' $(6)/sim.log || sim=1; \
	echo "scan shift: $(1) trace $$([ $$trace = 0 ] && echo PASS || echo FAIL), simulation $$([ $$sim = 0 ] && echo PASS || echo FAIL), $$(( $$(date +%s) - start )) s"; \
	[ $$trace = 0 ] && [ $$sim = 0 ]
endef

scan-shift-tile: $(SCAN_FLAVOR_MODELS)
	@$(call SCAN_SHIFT,tile,$(SCAN_TILE_NETLIST),stash_tile,$(SCAN_TILE_TRACE),,$(SCAN_DIR)/tile)

# The top's chains run through the tile's final netlist, which is traced first
scan-shift-cluster: $(SCAN_FLAVOR_MODELS)
	@mkdir -p $(SCAN_DIR)/cluster/tile
	@python3 tests/scan/scan_chains.py $(SCAN_TILE_NETLIST) --top stash_tile --level tile $(SCAN_TILE_TRACE) \
	  --lib $(SCAN_KIT_MODELS) $(SCAN_MACROS) --json $(SCAN_DIR)/cluster/tile/chains.json \
	  --svh $(SCAN_DIR)/cluster/tile/chains.svh > $(SCAN_DIR)/cluster/tile/trace.log 2>&1 \
	  || { cat $(SCAN_DIR)/cluster/tile/trace.log; echo "scan shift: FAIL, the tile's chains do not trace"; exit 1; }
	@echo "scan shift: tile chains traced for the top, $(SCAN_DIR)/cluster/tile/trace.log"
	@$(call SCAN_SHIFT,cluster,$(SCAN_CLUSTER_NETLIST),stash_cluster,$(SCAN_CLUSTER_TRACE) \
	  --block $(SCAN_DIR)/cluster/tile/chains.json,$(SCAN_PLL) $(SCAN_TILE_NETLIST),$(SCAN_DIR)/cluster)

# Damaged copies of the tile netlist: two chains crossed by a swap, one chain
# cut, and one inverted. Each case passes only when the trace names the fault
# and the simulation fails the damaged chains and passes the others.
SCAN_TEST_DIR := $(SCAN_DIR)/test

# $(call SCAN_TEST,MODE,FAILING_CHAINS,PASSING_CHAINS,TRACE_MESSAGE)
define SCAN_TEST
	@mkdir -p $(SCAN_TEST_DIR)/$(1)
	@python3 tests/cases/scan_damage.py $(SCAN_TILE_NETLIST) --mode $(1) \
	  --chains $(SCAN_TEST_DIR)/reference/chains.json --out $(SCAN_TEST_DIR)/$(1)/stash_tile.v
	@echo "test scan shift: $(1) case, log in $(SCAN_TEST_DIR)/$(1)/check.log"
	@log=$(SCAN_TEST_DIR)/$(1)/check.log; \
	if ( $(call SCAN_SHIFT,tile,$(SCAN_TEST_DIR)/$(1)/stash_tile.v,stash_tile,$(SCAN_TILE_TRACE),,$(SCAN_TEST_DIR)/$(1)) ) > $$log 2>&1; then \
	  echo "test scan shift: FAIL, the check passed on the $(1) case"; exit 1; \
	fi; \
	grep -F 'ERROR $(4)' $$log || { echo "test scan shift: FAIL, the trace did not report '$(4)'"; exit 1; }; \
	for chain in $(2); do \
	  grep -E "^scan: chain $$chain .*FAIL" $$log || { echo "test scan shift: FAIL, chain $$chain did not fail"; exit 1; }; \
	done; \
	for chain in $(3); do \
	  grep -qE "^scan: chain $$chain .*PASS$$" $$log || { echo "test scan shift: FAIL, chain $$chain did not pass"; exit 1; }; \
	done; \
	grep -E 'scan: FAIL|^scan shift: tile' $$log; \
	echo "test scan shift: $(1) case failed as expected"
endef

test-scan-shift: $(SCAN_FLAVOR_MODELS)
	@mkdir -p $(SCAN_TEST_DIR)/reference
	@python3 tests/scan/scan_chains.py $(SCAN_TILE_NETLIST) --top stash_tile --level tile $(SCAN_TILE_TRACE) \
	  --lib $(SCAN_KIT_MODELS) $(SCAN_MACROS) --json $(SCAN_TEST_DIR)/reference/chains.json \
	  --svh $(SCAN_TEST_DIR)/reference/chains.svh > $(SCAN_TEST_DIR)/reference/trace.log 2>&1 \
	  || { cat $(SCAN_TEST_DIR)/reference/trace.log; echo "test scan shift: FAIL, the real tile netlist does not trace"; exit 1; }
	$(call SCAN_TEST,swap,1 2,0 3,chain 1: scan_in[1] reaches scan_out[2])
	$(call SCAN_TEST,cut,3,0 1 2,chain 3: broken after 800 flops)
	$(call SCAN_TEST,invert,0,1 2 3,chain 0: inverted by the cells between its flops)
	@echo "test scan shift: PASS"
