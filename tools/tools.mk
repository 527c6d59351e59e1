# Tools of the flow

SYNTH := gatesyn
PNR := laypnr
PICTURE := openroad
THREADS ?= 8
TIME := /usr/bin/time -f '%e s, %M kB peak'

# Tool versions count among the inputs of each stage
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# Synthesis of one block
# $(call SYNTHESIZE,TOP,OUT_DIR,SDC,RTL_FILES,ENVIRONMENT)
define SYNTHESIZE
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	set -o pipefail; env $(5) $(TIME) -o $(2)/time.txt \
	  $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) 2>&1 | tee $(2)/synth.log
	@echo "synthesis: $$(cat $(2)/time.txt)"
endef

# One layout stage, run from the project's root with the block's settings
# $(call PNR_STAGE,SCRIPT,STAGE_DIR,ENVIRONMENT)
define PNR_STAGE
	@mkdir -p $(2)
	@echo "layout: $(1) into $(2)"
	set -o pipefail; env $(3) $(TIME) -o $(2)/time.txt \
	  $(PNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)/stage.log
	@echo "layout: $$(cat $(2)/time.txt)"
endef

# Picture of a DEF
# $(call DRAW,DEF,PNG,ENVIRONMENT)
define DRAW
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(3) \
	  $(PICTURE) -no_init -no_splash -exit flow/lib/picture.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
	@echo "picture: $(2)"
endef
