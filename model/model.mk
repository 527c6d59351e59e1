# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := link allocator
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%-verifier

# Each verifier takes the whole thread budget, so they run one at a time.
.NOTPARALLEL: model

model: $(MODEL_NAMES:%=model-%)
	@echo "model: $(words $(MODEL_NAMES)) of $(words $(MODEL_NAMES)) models passed"

$(MODEL_BUILD):
	mkdir -p $@

# Generate each verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@echo "model: generating the $* verifier with $$($(RUMUR) --version)"
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --deadlock-detection stuttering --output $@ $<

# Compile it
$(MODEL_BUILD)/%-verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling the $* verifier"
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run it under the time limit. A pass needs exit status 0, the verifier's
# own "No error found." and a parsed state count, so a crash, a time-out or
# a changed report format fails.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%-verifier
	@echo "model: checking $* ($(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/$*.log)"
	@rm -f $(MODEL_BUILD)/$*.status
	@{ timeout $(MODEL_TIMEOUT) $< 2>&1; echo $$? > $(MODEL_BUILD)/$*.status; } | tee $(MODEL_BUILD)/$*.log
	@status=$$(cat $(MODEL_BUILD)/$*.status 2>/dev/null); \
	summary=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in \([0-9][0-9]*\)s\.$$/\1 states, \2 rules fired, \3 s/p' $(MODEL_BUILD)/$*.log); \
	if [ "$$status" = 124 ]; then \
	  echo "model: $* FAILED: time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$$status" != 0 ]; then \
	  echo "model: $* FAILED: verifier exit status $${status:-missing}"; exit 1; \
	elif ! grep -q '^[[:space:]]*No error found\.$$' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED: no verdict in the log"; exit 1; \
	elif [ -z "$$summary" ]; then \
	  echo "model: $* FAILED: state count not found in the log"; exit 1; \
	else \
	  echo "model: $* passed, $$summary"; \
	fi

# Equivalence proofs of surviving mutants
PROOF_DIR := model/proofs
PROOF_BUILD := $(or $(BUILD),build)/proofs
PROOF_TIMEOUT := 600
PROOF_RTL := rtl/common/synchronizer.v rtl/spine/spine_power.v rtl/spine/spine_branch.v \
	rtl/tile/tile_input_register.v rtl/tile/sleep_control.v rtl/tile/release_control.v \
	rtl/tile/release_queue.v rtl/tile/registered_fifo.v
# Each proof runs once as written, which must pass, and once on a bad input,
# which must fail, so a proof that holds for any design is caught.
PROOF_RUNS := sleep_handshake:prove:PASS sleep_handshake:no_line_wake:FAIL \
	release_reset:prove:PASS release_reset:unmasked_handle:FAIL

.PHONY: proofs

proofs:
	@command -v sby >/dev/null 2>&1 || { echo "proofs: sby not found"; exit 1; }
	@rm -rf $(PROOF_BUILD) && mkdir -p $(PROOF_BUILD)
	@cp $(PROOF_RTL) $(PROOF_DIR)/*.v $(PROOF_DIR)/*.sv $(PROOF_DIR)/*.sby $(PROOF_BUILD)/
	@sed -e 's/^module release_control (/module release_control_mutant (/' \
	  -e "s/read_pending <= 1'b0;/read_pending <= 1'b1;/" rtl/tile/release_control.v > $(PROOF_BUILD)/release_control_mutant.v
	@sed -e 's/(read_tile | route_tile | core_request)/(read_tile | core_request)/' \
	  rtl/spine/spine_power.v > $(PROOF_BUILD)/spine_power_no_line_wake.v
	@test $$(diff rtl/tile/release_control.v $(PROOF_BUILD)/release_control_mutant.v | grep -c '^>') = 2 \
	  || { echo "proofs: mutant 102 no longer applies to release_control.v"; exit 1; }
	@test $$(diff rtl/spine/spine_power.v $(PROOF_BUILD)/spine_power_no_line_wake.v | grep -c '^>') = 1 \
	  || { echo "proofs: the wake term no longer applies to spine_power.v"; exit 1; }
	@failed=""; \
	for run in $(PROOF_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	  echo "proofs: $$name $$task, expected $$expected"; \
	  (cd $(PROOF_BUILD) && timeout $(PROOF_TIMEOUT) sby -f $$name.sby $$task > $${name}_$$task.log 2>&1); \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(PROOF_BUILD)/$${name}_$$task.log | tail -1); \
	  echo "proofs: $$name $$task ended $${verdict:-without a verdict}"; \
	  if [ "$$verdict" != "$$expected" ]; then failed="$$failed $$name:$$task"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs: failed:$$failed"; exit 1; fi; \
	echo "proofs: every proof held and every bad input failed"
