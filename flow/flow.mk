# ==============================================================================
# flow.mk : physical stages and tile views of both levels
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

# Jobs share the machine, so each one can be held to a set of cores (CPU_SET=4-7).
CPU_SET ?=
pin_cpus = $(if $(CPU_SET),taskset -c $(CPU_SET))

# Stage script, log beside the database; the log's end shows on failure.
define run_stage
	@echo "$(notdir $(basename $(2))) of $(1)"
	@$(call stage_env,$(1)) $(3) $(pin_cpus) $(pnr_run) $(4) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@grep -E '^(wns|tns|worst slack|scan |clock gates|Design area|antenna|.* worst slack|.* tns )' $(2) || true
endef

LEVEL_STAGES := floorplan place cts grt route antenna vt eco final gds

.PHONY: $(LEVEL_STAGES) views picture $(foreach level,$(TILE) $(TOP),check-floorplan-$(level) \
        $(foreach stage,$(LEVEL_STAGES),$(stage)-$(level))) views-$(TILE)

$(foreach stage,$(LEVEL_STAGES),$(eval $(stage): $(stage)-$(TILE) $(stage)-$(TOP)))
views: views-$(TILE)

floorplan-$(TILE) floorplan-$(TOP): floorplan-%: $(BUILD)/%/2_floorplan.odb
place-$(TILE) place-$(TOP): place-%: $(BUILD)/%/3_place.odb
cts-$(TILE) cts-$(TOP): cts-%: $(BUILD)/%/4_cts.odb
grt-$(TILE) grt-$(TOP): grt-%: $(BUILD)/%/5_1_grt.odb
route-$(TILE) route-$(TOP): route-%: $(BUILD)/%/5_2_route.odb
antenna-$(TILE) antenna-$(TOP): antenna-%: $(BUILD)/%/5_route.odb
vt-$(TILE) vt-$(TOP): vt-%: $(BUILD)/%/5_4_vt.odb
eco-$(TILE) eco-$(TOP): eco-%: $(BUILD)/%/5_5_eco.odb
final-$(TILE) final-$(TOP): final-%: $(BUILD)/%/6_final.odb
gds-$(TILE) gds-$(TOP): gds-%: $(BUILD)/%/6_final.gds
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

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/1_synth.v $(TILE_DIR)/pins.tcl flow/pdn_tile.tcl $(FLOORPLAN_DEPS)
	$(call run_stage,$(TILE),$(TILE_DIR)/2_floorplan.log,,flow/floorplan.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_DIR)/pins.tcl $(TILE_VIEWS)_ss.lib flow/pdn_top.tcl \
                             $(FLOORPLAN_DEPS)
	$(call run_stage,$(TOP),$(TOP_DIR)/2_floorplan.log,,flow/floorplan.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_DIR)/%.func.sdc
	$(call run_stage,$*,$(BUILD)/$*/3_place.log,,flow/place.tcl)

# Only the top places its port registers at their pins and its columns in regions.
$(TOP_DIR)/3_place.odb: flow/port_registers.tcl flow/column_regions.tcl

# ------------------------------------------------------------------------------
# Clock tree, routing and final database
# ------------------------------------------------------------------------------
ROUTE_TCL := flow/common.tcl flow/settings.tcl

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb flow/cts.tcl $(ROUTE_TCL)
	$(call run_stage,$(TILE),$(TILE_DIR)/4_cts.log,,flow/cts.tcl)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TILE_VIEWS)_ff.lib $(TILE_VIEWS)_ff_clock.txt flow/cts.tcl flow/clock_top.tcl \
                      tools/pnr_hooks.tcl $(ROUTE_TCL)
	$(call run_stage,$(TOP),$(TOP_DIR)/4_cts.log,,flow/cts.tcl)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/global_route.tcl $(ROUTE_TCL)
	$(call run_stage,$*,$(BUILD)/$*/5_1_grt.log,,flow/global_route.tcl)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb flow/detail_route.tcl tools/pnr_hooks.tcl $(ROUTE_TCL)
	$(call run_stage,$*,$(BUILD)/$*/5_2_route.log,,flow/detail_route.tcl)
	@grep -E 'Number of violations' $(BUILD)/$*/5_2_route.log | tail -1

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_2_route.odb flow/antenna.tcl $(ROUTE_TCL)
	$(call run_stage,$*,$(BUILD)/$*/5_3_antenna.log,,flow/antenna.tcl)

# Cells swap toward RVT in place, within the slack margins at SS and FF.
$(BUILD)/%/5_4_vt.odb: $(BUILD)/%/5_route.odb flow/vt_recovery.tcl $(SDC_DIR)/%.shift.sdc $(ROUTE_TCL)
	$(call run_stage,$*,$(BUILD)/$*/5_4_vt.log,SDC_SHIFT=$(SDC_DIR)/$*.shift.sdc,flow/vt_recovery.tcl)
	@grep -A9 -E '^Vt recovery of' $(BUILD)/$*/5_4_vt.log

# ECO stages on the recovered routed database, ahead of the fill. The tile is
# release 1.3's, built from its RTL (Makefile), and its flag synchronizer
# loses the ring reset. The top's outputs that a gate drives get a buffer.
$(TILE_DIR)/5_5_eco.odb: $(TILE_DIR)/5_4_vt.odb flow/eco_flag_sync.tcl tools/eco_hooks.tcl $(ROUTE_TCL)
	$(call run_stage,$(TILE),$(TILE_DIR)/5_5_eco.log,,flow/eco_flag_sync.tcl)
	@grep -E '^eco ' $(TILE_DIR)/5_5_eco.log

$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/5_4_vt.odb flow/eco_port_buffers.tcl tools/eco_hooks.tcl $(ROUTE_TCL)
	$(call run_stage,$(TOP),$(TOP_DIR)/5_5_eco.log,,flow/eco_port_buffers.tcl)
	@grep -E '^eco ' $(TOP_DIR)/5_5_eco.log

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_5_eco.odb flow/final.tcl $(ROUTE_TCL)
	$(call run_stage,$*,$(BUILD)/$*/6_final.log,,flow/final.tcl)

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb
	@test -s $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(BUILD)/%/5_4_vt.def: $(BUILD)/%/5_4_vt.odb
	@test -s $@ || { echo "$@ was not written by the recovery stage"; exit 1; }

# Insertion and skew of the routed trees, with the tiles' own trees at the top
.PHONY: $(foreach level,$(TILE) $(TOP),clock-report-$(level))
clock-report-$(TILE) clock-report-$(TOP): clock-report-%: $(BUILD)/%/6_final.odb flow/clock_report.tcl
	$(call run_stage,$*,$(BUILD)/$*/6_clock_report.log,,flow/clock_report.tcl)
	@grep -A12 -E '^clock tree at' $(BUILD)/$*/6_clock_report.log

.PRECIOUS: $(BUILD)/%/floorplan.json $(BUILD)/%/pins.tcl $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb \
           $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_route.odb \
           $(BUILD)/%/5_4_vt.odb $(BUILD)/%/5_5_eco.odb $(BUILD)/%/6_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_GDS      := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LYT      := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PY   ?= $(or $(PYTHON_EXE),python3)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb flow/gds_merge.py
	$(KLAYOUT_PY) flow/gds_merge.py --def $(TILE_DIR)/6_final.def --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_LEFS) --gds $(KIT_GDS) --top $(TILE) --out $@

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/gds_merge.py
	$(KLAYOUT_PY) flow/gds_merge.py --def $(TOP_DIR)/6_final.def --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_LEFS) $(TILE_VIEWS).lef --gds $(KIT_GDS) $(TILE_DIR)/6_final.gds \
	  --top $(TOP) --out $@

# ------------------------------------------------------------------------------
# Tile views, one corner a session
# ------------------------------------------------------------------------------
# From the routed tile by default; VIEW_STAGE=3_place gives early views.
VIEW_STAGE ?= 6_final
VIEW_DB    := $(TILE_DIR)/$(VIEW_STAGE).odb

# A pin's own wire near the edge is written as an obstruction, which puts a
# false end-of-line keep-out between it and the top's wire on the pin, so the
# pins take those shapes back.
$(TILE_VIEWS)_ss.lib $(TILE_VIEWS).lef $(TILE_VIEWS)_ss_clock.txt &: $(VIEW_DB) flow/abstract.tcl flow/abstract_pins.py
	$(call run_stage,$(TILE),$(TILE_DIR)/views_ss.log,CORNER=SS VIEW_STAGE=$(VIEW_STAGE),flow/abstract.tcl)
	$(PYTHON) flow/abstract_pins.py --lef $(TILE_DIR)/$(TILE)_abstract.lef --margin 1.5 --out $(TILE_VIEWS).lef

# Each session also writes the tile's mean clock latency behind its pin, from
# which the top's repairs and hand-off find the mean arrival over both levels.
$(TILE_VIEWS)_ff.lib $(TILE_VIEWS)_ff_clock.txt &: $(VIEW_DB) flow/abstract.tcl
	$(call run_stage,$(TILE),$(TILE_DIR)/views_ff.log,CORNER=FF VIEW_STAGE=$(VIEW_STAGE),flow/abstract.tcl)

# Typical view for the power figures of the top
$(TILE_VIEWS)_tt.lib $(TILE_VIEWS)_tt_clock.txt &: $(VIEW_DB) flow/abstract.tcl
	$(call run_stage,$(TILE),$(TILE_DIR)/views_tt.log,CORNER=TT VIEW_STAGE=$(VIEW_STAGE),flow/abstract.tcl)

# ------------------------------------------------------------------------------
# Picture and floorplan check
# ------------------------------------------------------------------------------
picture: $(TOP_DIR)/3_place.png $(TILE_DIR)/3_place.png $(TOP_DIR)/5_1_congestion.png $(TOP_DIR)/6_final.png

# The routed top from its merged GDS, M4 to M7, below the power straps
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PY) scripts/gds_picture.py --gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --top $(TOP) --out $@ --width 1600 --show M4 M5 M6 M7

$(TILE_DIR)/3_place.png: $(TILE_DIR)/3_place.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_picture.py --def $(TILE_DIR)/3_place.def \
	  --lef $(KIT_LEFS) --out $@ --width 900

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_picture.py --def $(TOP_DIR)/3_place.def \
	  --lef $(KIT_LEFS) $(TILE_VIEWS).lef --out $@ --width 1600

# The top's global routes with their congested edges over the placed cells
$(TOP_DIR)/5_1_congestion.png: $(TOP_DIR)/5_1_grt.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_picture.py --def $(TOP_DIR)/5_1_grt.def \
	  --lef $(KIT_LEFS) $(TILE_VIEWS).lef --congestion $(TOP_DIR)/5_1_congestion.rpt --out $@ --width 1600

check-floorplan-$(TILE): $(TILE_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TILE) --build $(TILE_DIR) --lef $(KIT_LEFS)

check-floorplan-$(TOP): $(TOP_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --build $(TOP_DIR) --lef $(KIT_LEFS) $(TILE_VIEWS).lef

# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------
# A whole sign-off run of one level at a time: the tile, then the top.
signoff-$(TILE): $(TILE_DIR)/6_final.gds $(TILE_DIR)/6_final.def $(TILE_DIR)/5_4_vt.def $(BUILD)/rtu_lane_rtl/1_synth.v
signoff-$(TOP): $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.def views-$(TILE)
.NOTPARALLEL: signoff
