# ==============================================================================
# handoff.mk : block views for chip integration, and their check
# ==============================================================================

# The top's views come from FINAL_TOP_DIR (Makefile). A hand-off of another
# top than the flow's own copies the tile's shift models from the flow's
# hand-off and runs no session of the tile.
HANDOFF_DIR      := $(BUILD)/handoff$(FINAL_TAG)
TILE_HANDOFF_DIR := $(BUILD)/handoff

HANDOFF_TOP  := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef _ss.lib _ff.lib _tt.lib _shift_ss.lib _shift_ff.lib .v .spef \
                  .func.sdc .shift.sdc)
HANDOFF_TILE := $(addprefix $(HANDOFF_DIR)/$(TILE),.lef _ss.lib _ff.lib _tt.lib _shift_ss.lib _shift_ff.lib .v .spef \
                  .func.sdc .shift.sdc)

.PHONY: handoff check-handoff test-check-views $(addprefix check-views-,$(TILE) $(TOP))
handoff: $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_DIR)/vt_mix.txt

# ------------------------------------------------------------------------------
# Released database of both levels
# ------------------------------------------------------------------------------
$(addprefix $(HANDOFF_DIR)/$(TOP).,gds v spef): $(HANDOFF_DIR)/$(TOP).%: $(FINAL_TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/$(TILE).,v spef): $(HANDOFF_DIR)/$(TILE).%: $(TILE_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Tile views as built
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/$(TILE).lef: $(TILE_VIEWS).lef
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/$(TILE),_ss.lib _ff.lib _tt.lib): $(HANDOFF_DIR)/$(TILE)_%.lib: $(TILE_VIEWS)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Top abstract and timing models, one corner a session
# ------------------------------------------------------------------------------
# The session reads the database and writes its SDC and log in FINAL_TOP_DIR.
HANDOFF_INPUTS  := $(FINAL_TOP_DIR)/6_final.odb $(FINAL_TOP_DIR)/6_final.spef $(SDC_DIR)/$(TOP).func.sdc \
                   $(TILE_VIEWS).lef flow/handoff.tcl flow/common.tcl
HANDOFF_TOP_ENV := $(if $(FINAL_TAG),BUILD_DIR=$(FINAL_TOP_DIR) )HANDOFF_DIR=$(HANDOFF_DIR)

$(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP).lef &: $(HANDOFF_INPUTS) $(TILE_VIEWS)_ss.lib $(TILE_VIEWS)_ss_clock.txt
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,$(TOP),$(FINAL_TOP_DIR)/handoff_ss.log,CORNER=SS $(HANDOFF_TOP_ENV),flow/handoff.tcl)
	@grep -E '^handoff ' $(FINAL_TOP_DIR)/handoff_ss.log

$(HANDOFF_DIR)/$(TOP)_ff.lib: $(HANDOFF_INPUTS) $(TILE_VIEWS)_ff.lib $(TILE_VIEWS)_ff_clock.txt
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,$(TOP),$(FINAL_TOP_DIR)/handoff_ff.log,CORNER=FF $(HANDOFF_TOP_ENV),flow/handoff.tcl)
	@grep -E '^handoff ' $(FINAL_TOP_DIR)/handoff_ff.log

$(HANDOFF_DIR)/$(TOP)_tt.lib: $(HANDOFF_INPUTS) $(TILE_VIEWS)_tt.lib $(TILE_VIEWS)_tt_clock.txt
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,$(TOP),$(FINAL_TOP_DIR)/handoff_tt.log,CORNER=TT $(HANDOFF_TOP_ENV),flow/handoff.tcl)
	@grep -E '^handoff ' $(FINAL_TOP_DIR)/handoff_tt.log

# ------------------------------------------------------------------------------
# Shift-mode models of both levels, one corner a session
# ------------------------------------------------------------------------------
# The tile's functional models hold no scan arcs, so the top's shift models
# are written against the tile's shift models.
SHIFT_INPUTS = $(1)/6_final.odb $(1)/6_final.spef $(SDC_DIR)/$(2).shift.sdc flow/handoff.tcl flow/common.tcl

$(TILE_HANDOFF_DIR)/$(TILE)_shift_ss.lib $(TILE_HANDOFF_DIR)/$(TILE)_shift_ff.lib: \
$(TILE_HANDOFF_DIR)/$(TILE)_shift_%.lib: $(call SHIFT_INPUTS,$(TILE_DIR),$(TILE))
	@mkdir -p $(TILE_HANDOFF_DIR)
	$(call run_stage,$(TILE),$(TILE_DIR)/handoff_shift_$*.log,CORNER=$(call uc,$*) MODE=shift \
	  SDC_SHIFT=$(SDC_DIR)/$(TILE).shift.sdc HANDOFF_DIR=$(TILE_HANDOFF_DIR),flow/handoff.tcl)
	@grep -E '^handoff ' $(TILE_DIR)/handoff_shift_$*.log

ifneq ($(HANDOFF_DIR),$(TILE_HANDOFF_DIR))
$(HANDOFF_DIR)/$(TILE)_shift_ss.lib $(HANDOFF_DIR)/$(TILE)_shift_ff.lib: \
$(HANDOFF_DIR)/$(TILE)_shift_%.lib: $(TILE_HANDOFF_DIR)/$(TILE)_shift_%.lib
	@mkdir -p $(@D)
	cp $< $@
endif

$(HANDOFF_DIR)/$(TOP)_shift_ss.lib $(HANDOFF_DIR)/$(TOP)_shift_ff.lib: \
$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(call SHIFT_INPUTS,$(FINAL_TOP_DIR),$(TOP)) $(TILE_VIEWS).lef \
                                    $(HANDOFF_DIR)/$(TILE)_shift_%.lib $(TILE_VIEWS)_%_clock.txt
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,$(TOP),$(FINAL_TOP_DIR)/handoff_shift_$*.log,CORNER=$(call uc,$*) MODE=shift \
	  SDC_SHIFT=$(SDC_DIR)/$(TOP).shift.sdc $(HANDOFF_TOP_ENV),flow/handoff.tcl)
	@grep -E '^handoff ' $(FINAL_TOP_DIR)/handoff_shift_$*.log

uc = $(shell echo $(1) | tr a-z A-Z)

# ------------------------------------------------------------------------------
# Threshold mix of the final netlists
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/vt_mix.txt: $(TILE_DIR)/6_final.v $(FINAL_TOP_DIR)/6_final.v scripts/check_views.py scripts/layout_figures.py
	$(PYTHON) scripts/check_views.py mix --netlist $(TILE)=$(TILE_DIR)/6_final.v $(TOP)=$(FINAL_TOP_DIR)/6_final.v --out $@

# ------------------------------------------------------------------------------
# Check of the views
# ------------------------------------------------------------------------------
# The port setup of the top is held against the flat timing of make checks-final.
FLAT_SETUP ?= $(CHECKS_DIR)/flat/flat_func_SS.setup

check-handoff: check-views-$(TILE) check-views-$(TOP)

check-views-$(TILE): $(HANDOFF_TILE)
	$(PYTHON) scripts/check_views.py check --level $(TILE) --views $(HANDOFF_DIR) \
	  --def $(TILE_DIR)/6_final.def --out $(HANDOFF_DIR)/check_$(TILE).txt

check-views-$(TOP): $(HANDOFF_TOP)
	$(PYTHON) scripts/check_views.py check --level $(TOP) --views $(HANDOFF_DIR) \
	  --def $(FINAL_TOP_DIR)/6_final.def --flat-report $(FLAT_SETUP) --out $(HANDOFF_DIR)/check_$(TOP).txt

# The tile's LEF with one pin renamed must fail on the names, and only there.
RENAMED_DIR := $(BUILD)/checks/views/renamed

test-check-views: $(HANDOFF_TILE)
	$(PYTHON) tests/checks/rename_pin.py --views $(HANDOFF_DIR) --level $(TILE) --pin in_data[7] \
	  --name in_data_7 --out $(RENAMED_DIR)
	@! $(PYTHON) scripts/check_views.py check --level $(TILE) --views $(RENAMED_DIR) \
	  --def $(TILE_DIR)/6_final.def > $(RENAMED_DIR)/check.log
	@grep -q "^MISS pins: not in the LEF: in_data\[7\]$$" $(RENAMED_DIR)/check.log
	@grep -q "^MISS pins: not in the netlist: in_data_7$$" $(RENAMED_DIR)/check.log
	@test $$(grep -c "^MISS " $(RENAMED_DIR)/check.log) -eq 7
	@echo "check views: the renamed pin fails as it should"
