# ----------------------------------------------------------------------------
# tools.mk : tool commands for the make flow
# ----------------------------------------------------------------------------
#
# Interface between the top-level Makefile and flow/flow.mk
#
#   SYNTH_RUN  script.tcl     synthesis Tcl script
#   PNR_RUN    script.tcl     OpenROAD Tcl script in batch, $(THREADS) threads
#   SIM_RUN    files..        simulator, compile and run
#   sim_run, sim_netlist       file list, top and seed, for RTL or a netlist
#   EQUIV_RUN  netlist        equivalence of a netlist against the level's RTL
#   EXTRACT_RUN script.tcl    OpenROAD extraction for the Vt recovery
#   EQUIV_RELEASE_RUN --units commit   equivalence of the changed units with a release
#
#   Environment of every stage, passed by make:
#     DESIGN      rtu_lane or rtu_top
#     BUILD_DIR   build/$(DESIGN)
#     NETLIST     build/$(DESIGN)/1_synth.v
#     SDC_FUNC    constraints/$(DESIGN).func.sdc
#     SDC_SHIFT   constraints/$(DESIGN).shift.sdc
#     LIB_SLOW, LIB_FAST, LEF_TECH, LEF_CELLS   kit views (Makefile)
#
#   Stage files in build/<level>/:
#     1_synth.v                        synthesized netlist
#     2_floorplan.odb  2_floorplan.def
#     3_place.odb      3_place.def      3_place.v (netlist after scan stitch)
#     4_cts.*  5_route.*  6_final.odb  6_final.def  6_final.gds  6_final.v
#     rtu_lane.lef  rtu_lane_ss.lib  rtu_lane_tt.lib  rtu_lane_ff.lib
#
#   Make targets of flow.mk: floorplan-<level>, place-<level>, views-rtu_lane,
#   check-floorplan-<level>. CI runs place-rtu_lane, equiv-rtu_lane on
#   3_place.v, the early sign-off on 3_place.def and check-floorplan-rtu_lane.

THREADS   ?= 4

SYNTH_RUN  = gatesyn
PNR_RUN    = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM_RUN    = poppy sim
EQUIV_RUN  = python3 tools/equiv.py
EQUIV_RELEASE_RUN = python3 tools/equiv_release.py

# Extraction with the kit's via resistances, as the sign-off extracts, for the
# Vt recovery's second set of corners. The router's own extraction takes no
# via resistance, so OpenROAD stands in for this step.
EXTRACT_RUN = openroad -no_init -no_splash -threads 1 -exit
export EXTRACT_RUN

# Simulator runs of the project's own checks: file list, top module, seed.
# A netlist runs with the kit's cell models and no specify blocks.
sim_run     = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3)
sim_netlist = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) -nospecify -f $(1) --top $(2) --seed $(3)

# ============================================================================
# Versions
# ============================================================================

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
