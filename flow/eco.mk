# ==============================================================================
# eco.mk : ECO stage on the routed top
# ==============================================================================

ECO_DIR := $(BUILD)/rtu_top_eco

.PHONY: eco eco-gds
eco: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Handshake outputs held low in scan shift
# ------------------------------------------------------------------------------
# Starts from the top's routed database and writes the final views beside it
# in the ECO's folder. The chains do not change.
$(ECO_DIR)/6_final.odb: $(TOP_DIR)/6_final.odb $(TILE_VIEWS)_ss.lib $(TILE_VIEWS)_ff.lib $(TILE_VIEWS)_ff_clock.txt \
                        flow/eco_scan_hold.tcl tools/eco_hooks.tcl $(ROUTE_TCL)
	@mkdir -p $(@D)
	$(call run_stage,$(TOP),$(ECO_DIR)/6_final.log,BUILD_DIR=$(ECO_DIR) ECO_START=$(TOP_DIR)/6_final.odb,flow/eco_scan_hold.tcl)
	@grep -E '^eco ' $(ECO_DIR)/6_final.log
	cp $(TOP_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/6_final.odb
	@test -s $@ || { echo "$@ was not written by the ECO stage"; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/gds_merge.py
	$(KLAYOUT_PY) flow/gds_merge.py --def $(ECO_DIR)/6_final.def --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_LEFS) $(TILE_VIEWS).lef --gds $(KIT_GDS) $(TILE_DIR)/6_final.gds \
	  --top $(TOP) --out $@

.PRECIOUS: $(ECO_DIR)/6_final.odb
