# Testbench runs in the simulator
#
# make bench                  every run, fails when one fails
# make bench-one TEST=name    one run
# make bench-tiles4           the runs for a cluster of 4 tiles, in $(BENCH_DIR)/tiles4
# BENCH_SIM=verilator         the build that sign-off uses (default: the team simulator)
# BENCH_TILES=N               build the cluster with N tiles (default: its own default)

BENCH_DIR ?= $(or $(BUILD),build)/bench
BENCH_SIM ?= poppy
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 6.4
BENCH_TESTS := workload core_reset apb_reset reset_sequence descriptors spill banks releases sleep pll l2_race
BENCH_TILES ?=
BENCH_TILES4_TESTS := tiles $(BENCH_TESTS)
BENCH_DEFINES := $(if $(BENCH_TILES),+define+BENCH_TILES=$(BENCH_TILES))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_FILES := $(wildcard rtl/common/*.v) $(wildcard rtl/tile/*.v) $(wildcard rtl/spine/*.v) rtl/stash_cluster.v \
	$(wildcard views/sram/*.v) views/cluster_pll/cluster_pll.v \
	$(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(BENCH_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	model/stash_model.sv tb/stash_cluster_tb.sv

.PHONY: bench bench-one bench-build bench-tiles4

# The file list carries the tile count, so it is rewritten only when its
# content changes and a new count rebuilds the bench
$(BENCH_DIR)/files.f: $(BENCH_FILES) FORCE | $(BENCH_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(BENCH_DIR):
	@mkdir -p $@

# Verilator as sign-off runs it: one build, then every run from the project's root
$(BENCH_DIR)/verilator/Vstash_cluster_tb: $(BENCH_DIR)/files.f $(BENCH_FILES)
	@echo "bench: building with verilator into $(BENCH_DIR)/verilator"
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module stash_cluster_tb -Mdir $(BENCH_DIR)/verilator --output-split 20000 \
	  -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

ifeq ($(BENCH_SIM),verilator)
bench-build: $(BENCH_DIR)/verilator/Vstash_cluster_tb
BENCH_COMMAND = $(BENCH_DIR)/verilator/Vstash_cluster_tb
else
bench-build: $(BENCH_DIR)/files.f
BENCH_COMMAND = poppy sim -f $(BENCH_DIR)/files.f --timescale 1ns/1ps --top stash_cluster_tb \
	--build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy
endif

# One run per test; a run passes when its last verdict line is BENCH PASS and no BENCH FAIL is printed
BENCH_SCRIPT = failed=""; \
	for test in $(1); do \
	  echo "bench: $$test ($(BENCH_SIM))"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_COMMAND) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  grep -E '^(BENCH (ERROR|FAIL)|FIGURE)' $(BENCH_DIR)/$$test.log | head -25; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf 'bench: %s %s in %.1f s\n' "$$test" "$${last:-BENCH FAIL (no verdict)}" $$(echo "$$end - $$start" | bc); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(BENCH_DIR)/$$test.log; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi; \
	echo "bench: every run passed"

bench-one: bench-build
	@$(call BENCH_SCRIPT,$(TEST))

bench: bench-build
	@$(call BENCH_SCRIPT,$(BENCH_TESTS))

# The smallest cluster, with its own build folder
bench-tiles4:
	@echo "bench: cluster with 4 tiles"
	@$(MAKE) --no-print-directory bench-one BENCH_TILES=4 BENCH_DIR=$(BENCH_DIR)/tiles4 TEST="$(BENCH_TILES4_TESTS)"
