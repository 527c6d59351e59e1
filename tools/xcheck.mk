# Unknown outputs after reset, in a four-state simulation of the RTL
#
# make xcheck-tile        the tile alone
# make xcheck-cluster     the top at its default tile count
# make test-xcheck        the check fails on a copy of the RTL with a reset term removed

XCHECK_DIR ?= $(or $(BUILD),build)/xcheck
XCHECK_THREADS ?= 4
XCHECK_SEED ?= 1
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/spine/*.v)) \
	rtl/stash_cluster.v $(sort $(wildcard views/sram/*.v)) views/cluster_pll/cluster_pll.v \
	$(XCHECK_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(XCHECK_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(XCHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SIM = poppy sim --timescale 1ns/1ps --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

.PHONY: xcheck-tile xcheck-cluster test-xcheck

# $(call XCHECK,TESTBENCH,RTL_FILES,OUT_DIR)
define XCHECK
mkdir -p $(3); \
	printf '%s\n' $(2) tests/xcheck/xcheck_tb.sv > $(3)/files.f; \
	echo "xcheck: $(1), log in $(3)/sim.log"; \
	start=$$(date +%s); \
	$(XCHECK_SIM) -f $(3)/files.f --top $(1) --cache $(3)/sim_cache > $(3)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^xcheck:|ERROR' $(3)/sim.log || tail -20 $(3)/sim.log; \
	grep -q '^xcheck: PASS' $(3)/sim.log || status=1; \
	echo "xcheck: $(1) $$([ $$status = 0 ] && echo PASS || echo FAIL), $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ]
endef

xcheck-tile:
	@$(call XCHECK,xcheck_tile_tb,$(XCHECK_RTL),$(XCHECK_DIR)/tile)

xcheck-cluster:
	@$(call XCHECK,xcheck_tb,$(XCHECK_RTL),$(XCHECK_DIR)/cluster)

# The tile with the patched copy of the queue in place of its own
XCHECK_FAULT_FILE := rtl/tile/registered_fifo.v
XCHECK_FAULT_DIR := $(XCHECK_DIR)/fault
XCHECK_FAULT_RTL := $(filter-out $(XCHECK_FAULT_FILE),$(XCHECK_RTL)) $(XCHECK_FAULT_DIR)/$(notdir $(XCHECK_FAULT_FILE))

test-xcheck:
	@mkdir -p $(XCHECK_FAULT_DIR)
	@patch --quiet --output=- $(XCHECK_FAULT_FILE) tests/cases/xcheck_fault.patch > $(XCHECK_FAULT_DIR)/$(notdir $(XCHECK_FAULT_FILE)) \
	  || { echo "test xcheck: FAIL, the patch does not apply to $(XCHECK_FAULT_FILE)"; exit 1; }
	@echo "test xcheck: $(XCHECK_FAULT_FILE) patched into $(XCHECK_FAULT_DIR)"
	@log=$(XCHECK_FAULT_DIR)/check.log; \
	if ( $(call XCHECK,xcheck_tile_tb,$(XCHECK_FAULT_RTL),$(XCHECK_FAULT_DIR)) ) > $$log 2>&1; then \
	  cat $$log; echo "test xcheck: FAIL, the check passed on the damaged RTL"; exit 1; \
	fi; \
	grep -E '^xcheck: cycle [0-9]+ .*: cmp_lane1_valid is x' $$log \
	  || { cat $$log; echo "test xcheck: FAIL, cmp_lane1_valid was not reported unknown"; exit 1; }; \
	grep -E 'xcheck: FAIL' $$log; \
	echo "test xcheck: PASS"
