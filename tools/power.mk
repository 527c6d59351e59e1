# Workload activity of the final netlists for the idle power figure
#
# One full workload run on the routed netlists gives the bench's idle and
# loaded windows, then one run for each window writes its SAIF.
# Needs FIGURES_BUILD, FIGURES_TOP_RUN and FIGURES_TILE_RUN.

POWER_SIM_DIR ?= $(FIGURES_BUILD)/power_sim
POWER_SIM_THREADS ?= 2
POWER_PERIOD_NS ?= 0.8
POWER_SIM_SCOPE := stash_cluster_tb.dut
# The bench's time precision is 1 ps, the unit of -timeout and --activity-from
POWER_TICKS_PER_NS := 1000
POWER_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_SIM_NETLISTS := $(FIGURES_TILE_RUN)/layout/final.v $(FIGURES_TOP_RUN)/layout/final.v
POWER_SIM_SOURCES := views/sram/fakeram7_64x256.v views/sram/fakeram7_256x34.v views/cluster_pll/cluster_pll.v \
  model/stash_model.sv tb/stash_cluster_tb.sv
# Registers start from a random state, as on silicon: from X, nets that
# stay unknown into the loaded window toggle in no count
POWER_SIM_SEED ?= 1
POWER_SIM = poppy sim -f $(POWER_SIM_DIR)/files.f --timescale 1ns/1ps --top stash_cluster_tb -nospecify \
  -initreg random:$(POWER_SIM_SEED) --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) --cache $(POWER_SIM_DIR)/cache \
  +test=workload +period_ns=$(POWER_PERIOD_NS)

.PHONY: power-windows

power-windows: $(POWER_SIM_DIR)/idle.saif $(POWER_SIM_DIR)/load.saif

# List the sources. The kit models only the RVT cells, so the LVT and SLVT
# cells get run-time copies of them under their own names.
$(POWER_SIM_DIR)/files.f: $(POWER_SIM_NETLISTS) $(POWER_SIM_SOURCES) $(POWER_CELL_MODELS)
	@mkdir -p $(POWER_SIM_DIR)/cells
	@test -n "$(POWER_CELL_MODELS)" || { echo "power windows: ERROR no cell models under $(FLOW_HOME)"; exit 2; }
	@for model in $(POWER_CELL_MODELS); do \
	  for flavor in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model \
	      > $(POWER_SIM_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${flavor}VT_/"); \
	  done; \
	done
	@printf '%s\n' $(POWER_CELL_MODELS) $(abspath $(POWER_SIM_DIR))/cells/*.v $(POWER_SIM_NETLISTS) $(POWER_SIM_SOURCES) > $@
	@echo "power windows: $$(wc -l < $@) source files in $@"

# Run the whole workload once and read its windows
$(POWER_SIM_DIR)/windows.txt: $(POWER_SIM_DIR)/files.f
	@echo "power windows: workload on the final netlists, log in $(POWER_SIM_DIR)/workload.log"
	@start=$$(date +%s); \
	$(POWER_SIM) --status $(POWER_SIM_DIR)/workload.status --status-ended > $(POWER_SIM_DIR)/workload.log 2>&1; \
	status=$$?; \
	echo "power windows: workload ran in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E '^(BENCH (FAIL|ERROR)|FIGURE)' $(POWER_SIM_DIR)/workload.log | head -20; \
	if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_SIM_DIR)/workload.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "power windows: ERROR the workload did not pass on the final netlists"; exit 2; \
	fi; \
	for name in idle_start idle_end load_start load_end; do \
	  value=$$(sed -n "s/^FIGURE $${name}_ns \([0-9][0-9]*\)$$/\1/p" $(POWER_SIM_DIR)/workload.log); \
	  if [ -z "$$value" ]; then echo "power windows: ERROR no FIGURE $${name}_ns in the workload log"; exit 2; fi; \
	  eval "$$name=$$value"; \
	done; \
	if [ $$idle_end -le $$idle_start ] || [ $$load_end -le $$load_start ]; then \
	  echo "power windows: ERROR empty window (idle $$idle_start..$$idle_end, load $$load_start..$$load_end)"; exit 2; \
	fi; \
	printf 'idle %s %s\nload %s %s\n' $$idle_start $$idle_end $$load_start $$load_end > $@
	@sed 's/^/power windows: /; s/$$/ ns/' $@

# Record each window's activity, both runs side by side
$(POWER_SIM_DIR)/idle.saif $(POWER_SIM_DIR)/load.saif &: $(POWER_SIM_DIR)/windows.txt
	@rm -f $(POWER_SIM_DIR)/idle.saif $(POWER_SIM_DIR)/load.saif
	@while read window start end; do \
	  echo "power windows: $$window window $$start to $$end ns"; \
	  $(POWER_SIM) --status $(POWER_SIM_DIR)/$$window.status --status-ended \
	    --activity $(POWER_SIM_DIR)/$$window.saif.part --activity-scope $(POWER_SIM_SCOPE) \
	    --activity-from $$(( start * $(POWER_TICKS_PER_NS) )) -timeout $$(( end * $(POWER_TICKS_PER_NS) )) \
	    > $(POWER_SIM_DIR)/$$window.log 2>&1 & \
	done < $<; \
	wait
	@for window in idle load; do \
	  ended=$$(head -1 $(POWER_SIM_DIR)/$$window.status 2>/dev/null); \
	  stop=$$(sed -n 's/^timeout \([0-9][0-9]*\)$$/\1/p' $(POWER_SIM_DIR)/$$window.status 2>/dev/null); \
	  if [ -z "$$stop" ] || [ ! -s $(POWER_SIM_DIR)/$$window.saif.part ]; then \
	    echo "power windows: ERROR the $$window run did not stop at its window's end ($$ended, status file follows)"; \
	    cat $(POWER_SIM_DIR)/$$window.status; tail -5 $(POWER_SIM_DIR)/$$window.log; exit 2; \
	  fi; \
	  mv $(POWER_SIM_DIR)/$$window.saif.part $(POWER_SIM_DIR)/$$window.saif; \
	  echo "power windows: $$window activity in $(POWER_SIM_DIR)/$$window.saif, run stopped at $$stop ps"; \
	done
