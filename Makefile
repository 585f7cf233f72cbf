# ----------------------------------------------------------------------------
# Makefile : build, check and sign off Peccary-RTU
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.DEFAULT_GOAL := synth
.SECONDEXPANSION:

BUILD  ?= build
LEVELS := rtu_lane rtu_top

include tools/tools.mk
include tools/mutants.mk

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

RTL_rtu_top         := $(call design_files,rtu_top)
BLACKBOXES_rtu_lane :=
BLACKBOXES_rtu_top  := rtu_lane

# The tile's layout is release 1.3's with an ECO (flow/flow.mk), so the flow
# builds the tile from release 1.3's RTL, which differs from rtl/ in the ring
# segment alone. The tile's RTL as it is now is synthesized in rtu_lane_rtl
# for the sign-off, which proves the final netlist equal to it.
TILE_RELEASE   := 6768830
TILE_START_DIR := $(BUILD)/rtu_lane_start
TILE_START_RTL := $(TILE_START_DIR)/rtu_lane_ring.sv

RTL_rtu_lane            := $(patsubst rtl/rtu_lane_ring.sv,$(TILE_START_RTL),$(call design_files,rtu_lane))
RTL_rtu_lane_rtl        := $(call design_files,rtu_lane)
BLACKBOXES_rtu_lane_rtl :=
DESIGN_rtu_lane_rtl     := rtu_lane

$(TILE_START_RTL):
	@mkdir -p $(@D)
	git show $(TILE_RELEASE):rtl/rtu_lane_ring.sv > $@.part && mv $@.part $@

# Modules that synthesis keeps as a level of their own, so that placement can
# find each column's cells by name
KEEP_rtu_lane :=
KEEP_rtu_top  := rtu_compaction_column rtu_expansion_column

CLOCK_GATING ?= 0

# A folder of build/ holds one level, and its design is the level's name
# unless DESIGN_<folder> gives another (the tile's synthesis for the sign-off).
level_design = $(or $(DESIGN_$(1)),$(1))

synth_env = DESIGN=$(call level_design,$(1)) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v \
            SDC_FUNC=constraints/$(call level_design,$(1)).func.sdc \
            SDC_SHIFT=constraints/$(call level_design,$(1)).shift.sdc

# ============================================================================
# Synthesis
# ============================================================================
# A netlist is rebuilt when the content of its inputs changes. The hash file
# is rewritten only then, so its date follows the content and not the dates
# of the sources. Each make hashes into a file of its own, because CI runs
# several makes over the same level at once.

$(BUILD)/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; \
	 { echo "$(RTL_$*) $(BLACKBOXES_$*) $(KEEP_$*) $(LIB_SLOW) $(CLOCK_GATING)"; \
	   cat $(RTL_$*) constraints/$(call level_design,$*).func.sdc tools/synth.tcl tools/tools.mk; } | sha256sum > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.hash
	@echo "synthesis of $*"
	@$(call synth_env,$*) RTL_FILES="$(RTL_$*)" LIB_FILES="$(LIB_SLOW)" \
	  BLACKBOXES="$(BLACKBOXES_$*)" KEEP_MODULES="$(KEEP_$*)" CLOCK_GATING=$(CLOCK_GATING) \
	  $(SYNTH_RUN) tools/synth.tcl > $(BUILD)/$*/1_synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$*/1_synth.log; exit 1; }
	@grep -E "cells|WNS|TNS" $(BUILD)/$*/1_synth.log | head -20 || true

.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/1_synth.v

$(BUILD)/rtu_lane/synth.hash: $(TILE_START_RTL)

.PHONY: synth $(addprefix synth-,$(LEVELS)) synth-rtu_lane_rtl
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)) synth-rtu_lane_rtl: synth-%: $(BUILD)/%/1_synth.v

# ============================================================================
# Testbench of the top
# ============================================================================
# The locked bench stays as it is. The tests added since are patches, applied
# in order to a copy in build/bench, which the sign-off runs.

BENCH_DIR     := $(BUILD)/bench
BENCH_PATCHES := tests/bench/scan_hold.patch tests/bench/ring_crossings.patch
TOP_BENCH     := $(BENCH_DIR)/tb/rtu_top_tb.sv

BENCH_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d

# A patch that does not apply removes the copy, so that no unpatched copy is
# left newer than its sources.
$(TOP_BENCH): tb/rtu_top_tb.sv $(BENCH_PATCHES)
	@rm -rf $(BENCH_DIR)/tb && mkdir -p $(BENCH_DIR)/tb
	cp $< $@
	@for patch in $(BENCH_PATCHES); do \
	  echo "applying $$patch"; \
	  $(BENCH_PATCH) $(BENCH_DIR) < $$patch || { rm -rf $(BENCH_DIR)/tb; exit 1; }; \
	done

# The RTL-only run of scripts/checks.mk adds one more patch.
RTL_BENCH_DIR := $(BENCH_DIR)/rtl
RTL_BENCH     := $(RTL_BENCH_DIR)/tb/rtu_top_tb.sv

$(RTL_BENCH): $(TOP_BENCH) tests/bench/core_reset_word.patch
	@rm -rf $(RTL_BENCH_DIR) && mkdir -p $(RTL_BENCH_DIR)/tb
	cp $(TOP_BENCH) $@
	$(BENCH_PATCH) $(RTL_BENCH_DIR) < tests/bench/core_reset_word.patch || { rm -rf $(RTL_BENCH_DIR); exit 1; }

.PHONY: bench
bench: $(TOP_BENCH) $(RTL_BENCH)

# ============================================================================
# Physical flow
# ============================================================================

# The own checks and the hand-off read the top's final views from
# FINAL_TOP_DIR. Any other folder than the flow's own gets checks and hand-off
# folders of its own, build/checks_<name> and build/handoff_<name>.
FINAL_TOP_DIR ?= $(BUILD)/rtu_top
override FINAL_TOP_DIR := $(patsubst %/,%,$(FINAL_TOP_DIR))
FINAL_TAG := $(if $(filter $(BUILD)/rtu_top,$(FINAL_TOP_DIR)),,_$(patsubst rtu_top_%,%,$(notdir $(FINAL_TOP_DIR))))

-include flow/flow.mk
-include scripts/checks.mk
-include flow/handoff.mk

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

# The networks built by column against release 1.0's, unit by unit. The ring
# crossings and the scan gates have changed since, so the units are named and
# the rest of the top is not compared.
RELEASE_1_0   := f44da61
RELEASE_UNITS := rtu_operand_pins rtu_compaction rtu_result_path

.PHONY: equiv-release
equiv-release:
	$(call synth_env,rtu_top) LIB_FILES="$(LIB_SLOW)" BLACKBOXES="$(BLACKBOXES_rtu_top)" \
	  $(EQUIV_RELEASE_RUN) --units $(RELEASE_1_0) $(RELEASE_UNITS)

# ============================================================================
# Sign-off
# ============================================================================

EARLY_rtu_lane ?= $(BUILD)/rtu_lane/3_place.def
EARLY_rtu_top  ?= $(BUILD)/rtu_top/1_synth.v

SIGNOFF_RUN = signoff run -j $(THREADS)

.PHONY: $(addprefix design-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) \
        $(addprefix crossings-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
        $(addprefix signoff-,$(LEVELS)) signoff
design-rtu_top mutants-rtu_top early-rtu_top signoff-rtu_top: $(TOP_BENCH)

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
                TOP_SPEF=$(FINAL_TOP_DIR)/6_final.spef TILE_SPEF=$(BUILD)/rtu_lane/6_final.spef

.PHONY: checks-final
checks-final: $(FINAL_TOP_DIR)/6_final.spef $(BUILD)/rtu_lane/6_final.spef
	$(MAKE) --no-print-directory -k checks $(FINAL_CHECKS)

# The whole sign-off of both levels, which builds them to GDS first, and the
# own checks on their final views. Every step runs, and the last line counts
# them.
SIGNOFF_STEPS ?= signoff-rtu_lane signoff-rtu_top checks-final

signoff:
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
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
# Three steps run at once with THREADS (4) each, which keeps 12 of the CI
# machine's 15 cores on the tools and leaves the rest to make and Python.

CI_STEPS ?= test-model design-rtu_lane mutants-rtu_lane design-rtu_top mutants-rtu_top \
            place-rtu_lane equiv-rtu_lane early-rtu_lane views-rtu_lane early-rtu_top \
            check-floorplan-rtu_lane scan-shift-rtu_lane reset-sim-rtu_lane test-checks \
            lane-counts test-lane-counts test-bench-rtl
CI_JOBS  ?= 3
CI_DIR   := $(BUILD)/ci

ci_done  = $(patsubst %,$(CI_DIR)/%.done,$(1))
ci_after = $(call ci_done,$(filter $(CI_STEPS),$(1)))

# The top's mutants bound the run, so they start first, with the tile's flow.
CI_FIRST := mutants-rtu_top place-rtu_lane views-rtu_lane early-rtu_top
CI_ORDER := $(filter $(CI_FIRST),$(CI_STEPS)) $(filter-out $(CI_FIRST),$(CI_STEPS))

# Steps on the placed tile wait for its placement, so that only one make
# builds it. The tile's views come before the top's early run, so that the
# paths into and out of the tiles are judged too.
CI_PLACED := equiv-rtu_lane early-rtu_lane views-rtu_lane check-floorplan-rtu_lane \
             scan-shift-rtu_lane test-checks

$(call ci_done,$(CI_PLACED)): $(call ci_after,place-rtu_lane)
$(call ci_done,early-rtu_top): $(call ci_after,views-rtu_lane)

# The top's mutants bound the run, so they take seven threads, and the two
# steps beside them four each.
$(CI_DIR)/mutants-rtu_top.done: THREADS = 7

# Step and its log
# A step behind a failed one can try to build the same files again, so such
# steps take a lock and run one at a time.
$(CI_DIR)/%.done:
	@start=$$(date +%s); lock=""; \
	if grep -qs FAILED $^ /dev/null; then lock="flock $(CI_DIR)/rebuild.lock"; fi; \
	if $$lock $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $@

# Steps run in the background and are printed in order as they end.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(call ci_done,$(CI_ORDER)) > $(CI_DIR)/schedule.log 2>&1 & \
	scheduler=$$!; passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  until [ -s $(CI_DIR)/$$step.done ] || ! kill -0 $$scheduler 2> /dev/null; do sleep 2; done; \
	  echo "=== $$step"; \
	  if read result seconds 2> /dev/null < $(CI_DIR)/$$step.done; then cat $(CI_DIR)/$$step.log; \
	  else result=FAILED; seconds=0; echo "$$step was not run"; cat $(CI_DIR)/schedule.log; fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	  echo "=== $$step $$result in $$seconds s"; \
	done; \
	wait $$scheduler; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

.PHONY: FORCE
FORCE:

print-%:
	@echo $($*)
