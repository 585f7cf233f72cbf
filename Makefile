# ----------------------------------------------------------------------------
# Makefile : build, check and sign off Peccary-RTU
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.DEFAULT_GOAL := synth
.SECONDEXPANSION:

BUILD  ?= build
LEVELS := rtu_lane rtu_top

include tools/tools.mk

# ============================================================================
# Kit
# ============================================================================
# Slow views for synthesis and setup, fast views for hold. LVT comes first,
# so it sets the units, and synthesis mixes all three flavours.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_ORDER     := LVT SLVT RVT

kit_libs = $(foreach vt,$(VT_ORDER),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

LIB_SLOW  := $(call kit_libs,SS)
LIB_FAST  := $(call kit_libs,FF)
LEF_TECH  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

export LIB_SLOW LIB_FAST LEF_TECH LEF_CELLS PLATFORM_DIR THREADS

# ============================================================================
# Levels
# ============================================================================

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

RTL_rtu_lane        := $(call design_files,rtu_lane)
RTL_rtu_top         := $(call design_files,rtu_top)
BLACKBOXES_rtu_lane :=
BLACKBOXES_rtu_top  := rtu_lane

CLOCK_GATING ?= 0

synth_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v \
            SDC_FUNC=constraints/$(1).func.sdc SDC_SHIFT=constraints/$(1).shift.sdc

# ============================================================================
# Synthesis
# ============================================================================
# A netlist is rebuilt when the content of its inputs changes. The hash file
# is rewritten only then, so its date follows the content and not the dates
# of the sources.

$(BUILD)/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(RTL_$*) $(BLACKBOXES_$*) $(LIB_SLOW) $(CLOCK_GATING)"; \
	   cat $(RTL_$*) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.hash
	@echo "synthesis of $*"
	@$(call synth_env,$*) RTL_FILES="$(RTL_$*)" LIB_FILES="$(LIB_SLOW)" \
	  BLACKBOXES="$(BLACKBOXES_$*)" CLOCK_GATING=$(CLOCK_GATING) \
	  $(SYNTH_RUN) tools/synth.tcl > $(BUILD)/$*/1_synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$*/1_synth.log; exit 1; }
	@grep -E "cells|WNS|TNS" $(BUILD)/$*/1_synth.log | head -20 || true

.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/1_synth.v

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v

# ============================================================================
# Physical flow
# ============================================================================

-include flow/flow.mk
-include scripts/checks.mk

# The placement stage writes its DEF and netlist beside the database.
$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -s $@ || { echo "$@ was not written by the placement stage"; exit 1; }

$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	@test -s $@ || { echo "$@ was not written by the placement stage"; exit 1; }

# ============================================================================
# Equivalence
# ============================================================================
# The netlist of the last stage that CI runs, placed and scan stitched,
# against the RTL.

EQUIV_STAGE ?= 3_place

.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/$(EQUIV_STAGE).v
	$(call synth_env,$*) RTL_FILES="$(RTL_$*)" LIB_FILES="$(LIB_SLOW)" \
	  BLACKBOXES="$(BLACKBOXES_$*)" \
	  $(EQUIV_RUN) $<

# ============================================================================
# Sign-off
# ============================================================================

EARLY_rtu_lane ?= $(BUILD)/rtu_lane/3_place.def
EARLY_rtu_top  ?= $(BUILD)/rtu_top/1_synth.v

SIGNOFF_RUN = signoff run -j $(THREADS)

.PHONY: $(addprefix design-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) \
        $(addprefix crossings-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
        $(addprefix signoff-,$(LEVELS)) signoff
$(addprefix design-,$(LEVELS)): design-%:
	$(SIGNOFF_RUN) signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.design

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF_RUN) signoff/$*.toml --only mutants,coverage --out $(BUILD)/signoff/$*.mutants

$(addprefix crossings-,$(LEVELS)): crossings-%: $(BUILD)/%/3_place.def
	$(SIGNOFF_RUN) signoff/$*.toml --only crossings -D stage=3_place --out $(BUILD)/signoff/$*.crossings

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)
	$(SIGNOFF_RUN) signoff/$*.toml --early $(EARLY_$*)

# SIGNOFF_FLAGS=--record renews the level's rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF_RUN) signoff/$*.toml $(SIGNOFF_FLAGS)

# The project's own checks on the final views of both levels
FINAL_CHECKS := CHECK_STAGE=6_final CLOCK_STAGE=6_final \
                TOP_SPEF=$(BUILD)/rtu_top/6_final.spef TILE_SPEF=$(BUILD)/rtu_lane/6_final.spef

.PHONY: checks-final
checks-final: $(BUILD)/rtu_top/6_final.spef $(BUILD)/rtu_lane/6_final.spef
	$(MAKE) --no-print-directory -k checks $(FINAL_CHECKS)

# Both levels to GDS, the whole sign-off of the tile and then of the top, and
# the own checks. Every step runs, and the last line counts them.
SIGNOFF_STEPS ?= signoff-rtu_lane signoff-rtu_top checks-final

signoff:
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Tests
# ============================================================================

.PHONY: test-model ci versions
test-model:
	python3 -m unittest discover -s tests/model -t .

# ============================================================================
# Continuous integration
# ============================================================================
# Every step runs, and the last line counts them. A step that can't run fails.
# The top's mutants take about 17 minutes of the 27 on four cores.
# The tile's views come before the top's early run, so that the paths into
# and out of the tiles are judged too.

CI_STEPS ?= test-model design-rtu_lane mutants-rtu_lane design-rtu_top mutants-rtu_top \
            place-rtu_lane equiv-rtu_lane early-rtu_lane views-rtu_lane early-rtu_top \
            check-floorplan-rtu_lane scan-shift-rtu_lane reset-sim-rtu_lane test-checks

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

.PHONY: FORCE
FORCE:

print-%:
	@echo $($*)
