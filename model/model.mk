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
