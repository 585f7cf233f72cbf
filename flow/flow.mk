# ==============================================================================
# flow.mk : floorplan, placement and tile views of both levels
# ==============================================================================

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR      ?= constraints
PYTHON       ?= python3

TILE := rtu_lane
TOP  := rtu_top

TILE_DIR   := $(BUILD)/$(TILE)
TOP_DIR    := $(BUILD)/$(TOP)
TILE_VIEWS := $(TILE_DIR)/$(TILE)
KIT_LEFS   := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
FLOW_TCL   := flow/common.tcl flow/settings.tcl

pnr_run = $(or $(PNR_RUN),$(error PNR_RUN is not set: the tools make include defines it))

# Environment of a stage: the level's name, folder, netlist and SDC
stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v \
            SDC_FUNC=$(SDC_DIR)/$(1).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
            $(if $(filter $(TOP),$(1)),TILE_VIEWS=$(TILE_VIEWS))

# Stage script, log beside the database; the log's end shows on failure.
define run_stage
	@echo "$(notdir $(basename $(2))) of $(1)"
	@$(call stage_env,$(1)) $(3) $(pnr_run) $(4) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@grep -E '^(wns|tns|worst slack|scan |clock gates|Design area)' $(2) || true
endef

.PHONY: floorplan place views picture $(foreach level,$(TILE) $(TOP),floorplan-$(level) \
        place-$(level) check-floorplan-$(level)) views-$(TILE)

floorplan: floorplan-$(TILE) floorplan-$(TOP)
place: place-$(TILE) place-$(TOP)
views: views-$(TILE)

floorplan-$(TILE) floorplan-$(TOP): floorplan-%: $(BUILD)/%/2_floorplan.odb
place-$(TILE) place-$(TOP): place-%: $(BUILD)/%/3_place.odb
views-$(TILE): $(TILE_VIEWS).lef $(TILE_VIEWS)_ss.lib $(TILE_VIEWS)_ff.lib $(TILE_VIEWS)_tt.lib

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------
$(TILE_DIR)/floorplan.json: $(TILE_DIR)/1_synth.v flow/floorplan.py
	$(PYTHON) flow/floorplan.py --design $(TILE) --netlist $< --lef $(KIT_LEFS) --out $(@D)

$(TOP_DIR)/floorplan.json: $(TOP_DIR)/1_synth.v $(TILE_VIEWS).lef flow/floorplan.py
	$(PYTHON) flow/floorplan.py --design $(TOP) --netlist $< --tile $(TILE) \
	  --lef $(KIT_LEFS) $(TILE_VIEWS).lef --out $(@D)

$(BUILD)/%/pins.tcl: $(BUILD)/%/floorplan.json flow/pins.py
	$(PYTHON) flow/pins.py --design $* --netlist $(BUILD)/$*/1_synth.v --plan $< --out $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
FLOORPLAN_DEPS := flow/floorplan.tcl flow/scan_swap.tcl flow/clock_gates.tcl $(FLOW_TCL)

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/pins.tcl flow/pdn_tile.tcl $(FLOORPLAN_DEPS)
	$(call run_stage,$(TILE),$(TILE_DIR)/2_floorplan.log,,flow/floorplan.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/pins.tcl $(TILE_VIEWS)_ss.lib flow/pdn_top.tcl $(FLOORPLAN_DEPS)
	$(call run_stage,$(TOP),$(TOP_DIR)/2_floorplan.log,,flow/floorplan.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_DIR)/%.func.sdc
	$(call run_stage,$*,$(BUILD)/$*/3_place.log,,flow/place.tcl)

.PRECIOUS: $(BUILD)/%/floorplan.json $(BUILD)/%/pins.tcl $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb

# ------------------------------------------------------------------------------
# Tile views, one corner a session
# ------------------------------------------------------------------------------
$(TILE_VIEWS)_ss.lib $(TILE_VIEWS).lef &: $(TILE_DIR)/3_place.odb flow/abstract.tcl
	$(call run_stage,$(TILE),$(TILE_DIR)/views_ss.log,CORNER=SS,flow/abstract.tcl)

$(TILE_VIEWS)_ff.lib: $(TILE_DIR)/3_place.odb flow/abstract.tcl
	$(call run_stage,$(TILE),$(TILE_DIR)/views_ff.log,CORNER=FF,flow/abstract.tcl)

# Typical view for the power figures of the top
$(TILE_VIEWS)_tt.lib: $(TILE_DIR)/3_place.odb flow/abstract.tcl
	$(call run_stage,$(TILE),$(TILE_DIR)/views_tt.log,CORNER=TT,flow/abstract.tcl)

# ------------------------------------------------------------------------------
# Picture and floorplan check
# ------------------------------------------------------------------------------
picture: $(TOP_DIR)/3_place.png $(TILE_DIR)/3_place.png

$(TILE_DIR)/3_place.png: $(TILE_DIR)/3_place.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_picture.py --def $(TILE_DIR)/3_place.def \
	  --lef $(KIT_LEFS) --out $@ --width 900

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_picture.py --def $(TOP_DIR)/3_place.def \
	  --lef $(KIT_LEFS) $(TILE_VIEWS).lef --out $@ --width 1600

check-floorplan-$(TILE): $(TILE_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TILE) --build $(TILE_DIR) --lef $(KIT_LEFS)

check-floorplan-$(TOP): $(TOP_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --build $(TOP_DIR) --lef $(KIT_LEFS) $(TILE_VIEWS).lef
