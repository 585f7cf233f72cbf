# ==============================================================================
# checks.mk : the project's own netlist, layout and reset checks
# ==============================================================================

PYTHON      ?= python3
CHECKS_DIR  := $(BUILD)/checks$(FINAL_TAG)

# Placed views until the flow writes its final ones
CHECK_STAGE ?= 3_place

# The top's views come from FINAL_TOP_DIR (Makefile). The scripts are given
# the folder only where it is not the flow's own.
top_dir_option  = $(if $(filter-out $(TOP_DIR),$(FINAL_TOP_DIR)), --top-dir $(FINAL_TOP_DIR))

.PHONY: checks test-checks
checks: scan-shift-rtu_lane scan-shift-rtu_top reset-sim layout-figures clock-tree flat-timing edge-overhang

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan_dir = $(CHECKS_DIR)/scan/$(1)

.PHONY: scan-shift scan-shift-rtu_lane scan-shift-rtu_top test-scan-shift
scan-shift: scan-shift-rtu_lane scan-shift-rtu_top

scan-shift-rtu_lane:
	$(PYTHON) scripts/scan_shift.py --level rtu_lane --out $(call scan_dir,rtu_lane) \
	  --netlist $(BUILD)/rtu_lane/$(CHECK_STAGE).v --chains $(BUILD)/rtu_lane/scan_chains.txt \
	  --simulate "$(call sim_netlist,$(call scan_dir,rtu_lane)/files.f,scan_shift_tb,1)"

# Column chains run through the south and the north tile, each as its netlist.
# The top holds its handshake outputs low while the chains shift, and each
# follows its register once scan_en falls.
SCAN_HELD = res_valid,iss_ready,opd_ready,opd_replay

scan-shift-rtu_top:
	$(PYTHON) scripts/scan_shift.py --level rtu_top --out $(call scan_dir,rtu_top) \
	  --netlist $(FINAL_TOP_DIR)/$(CHECK_STAGE).v --chains $(FINAL_TOP_DIR)/scan_chains.txt \
	  --tile-netlist $(BUILD)/rtu_lane/$(CHECK_STAGE).v --tile-chains $(BUILD)/rtu_lane/scan_chains.txt \
	  --held-low $(SCAN_HELD) \
	  --simulate "$(call sim_netlist,$(call scan_dir,rtu_top)/files.f,scan_shift_tb,1)"

# The tile's chain 1 cut in the middle must fail, and only that chain.
test-scan-shift:
	$(PYTHON) tests/checks/break_chain.py --netlist $(BUILD)/rtu_lane/$(CHECK_STAGE).v \
	  --chains $(BUILD)/rtu_lane/scan_chains.txt --chain 1 --position 500 \
	  --out $(call scan_dir,broken)/rtu_lane.v
	@! $(PYTHON) scripts/scan_shift.py --level rtu_lane --out $(call scan_dir,broken) \
	  --netlist $(call scan_dir,broken)/rtu_lane.v --chains $(BUILD)/rtu_lane/scan_chains.txt \
	  --simulate "$(call sim_netlist,$(call scan_dir,broken)/files.f,scan_shift_tb,1)" \
	  > $(call scan_dir,broken)/check.log
	@grep -q "^chain 1: .* bits wrong" $(call scan_dir,broken)/check.log
	@grep -q "^chain 0: .* as expected" $(call scan_dir,broken)/check.log
	@echo "scan shift: the cut chain fails as it should"

# Simulator command of the small held-output cases in tests/checks
SCAN_CASE_SIMULATE = $(call sim_netlist,{files},scan_shift_tb,1)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
reset_dir   = $(CHECKS_DIR)/reset/$(1)
reset_bench = $(if $(filter rtu_top,$(1)),top_reset_tb,lane_reset_tb)

.PHONY: reset-sim reset-sim-rtu_lane reset-sim-rtu_top test-reset-sim
reset-sim: reset-sim-rtu_lane reset-sim-rtu_top

reset-sim-rtu_lane reset-sim-rtu_top: reset-sim-%:
	$(PYTHON) scripts/reset_sim.py --level $* --out $(call reset_dir,$*) \
	  --simulate "$(call sim_run,$(call reset_dir,$*)/files.f,$(call reset_bench,$*),1)"

# The tile's schedule token and its ring toggle, each without its reset,
# must fail the core and the ring run.
test-reset-sim:
	$(PYTHON) tests/checks/drop_reset.py rtl/rtu_sequencer.sv $(call reset_dir,no_reset)/rtu_sequencer.sv
	@! $(PYTHON) scripts/reset_sim.py --level rtu_lane --out $(call reset_dir,no_reset) \
	  --replace rtl/rtu_sequencer.sv=$(call reset_dir,no_reset)/rtu_sequencer.sv \
	  --simulate "$(call sim_run,$(call reset_dir,no_reset)/files.f,lane_reset_tb,1)" \
	  > $(call reset_dir,no_reset)/check.log
	@grep -q "^rtu_lane core: RESET FAIL core" $(call reset_dir,no_reset)/check.log
	$(PYTHON) tests/checks/drop_reset.py rtl/rtu_lane_ring.sv $(call reset_dir,no_ring_reset)/rtu_lane_ring.sv \
	  --occurrence 2
	@! $(PYTHON) scripts/reset_sim.py --level rtu_lane --out $(call reset_dir,no_ring_reset) \
	  --replace rtl/rtu_lane_ring.sv=$(call reset_dir,no_ring_reset)/rtu_lane_ring.sv \
	  --simulate "$(call sim_run,$(call reset_dir,no_ring_reset)/files.f,lane_reset_tb,1)" \
	  > $(call reset_dir,no_ring_reset)/check.log
	@grep -q "^rtu_lane ring: RESET FAIL ring" $(call reset_dir,no_ring_reset)/check.log
	@echo "reset: both registers without reset fail as they should"

# ------------------------------------------------------------------------------
# Tile utilization, channels and threshold mix
# ------------------------------------------------------------------------------
# The utilization target sizes the tile's core, so it is judged on the placed
# tile, before the tree and hold repair add their buffers. The threshold mix
# is judged at the stage checked, after recovery once the flow has it.
.PHONY: layout-figures
layout-figures:
	$(PYTHON) scripts/layout_figures.py --top-def $(FINAL_TOP_DIR)/$(CHECK_STAGE).def \
	  --tile-def $(BUILD)/rtu_lane/$(CHECK_STAGE).def --placed-tile-def $(BUILD)/rtu_lane/3_place.def \
	  --lef $(LEF_TECH) $(LEF_CELLS) $(BUILD)/rtu_lane/rtu_lane.lef --out $(CHECKS_DIR)/layout/figures.txt

# ------------------------------------------------------------------------------
# Clock tree and flat timing
# ------------------------------------------------------------------------------
# Both read each level's database and estimate its wires, unless extracted
# parasitics are given (TOP_SPEF, TILE_SPEF) with the stage's netlists.
CLOCK_STAGE ?= 4_cts

.PHONY: clock-tree flat-timing
clock-tree:
	$(PYTHON) scripts/clock_tree.py --build $(BUILD)$(top_dir_option) --stage $(CLOCK_STAGE) \
	  --out $(CHECKS_DIR)/clock --run "$(PNR_RUN)" \
	  $(if $(TOP_SPEF),--top-spef $(TOP_SPEF) --tile-spef $(TILE_SPEF))

flat-timing:
	$(PYTHON) scripts/flat_timing.py --build $(BUILD)$(top_dir_option) --stage $(CHECK_STAGE) \
	  --out $(CHECKS_DIR)/flat --run "$(PNR_RUN)" \
	  $(if $(TOP_SPEF),--top-spef $(TOP_SPEF) --tile-spef $(TILE_SPEF))

# ------------------------------------------------------------------------------
# Cells, wire and power of the top
# ------------------------------------------------------------------------------
# Counts by kind and column from the stage DEFs, with the power of the last
# sign-off run. OUT moves the tables, so that a read-only build can be counted.
TOP_CELLS_STAGES ?= 3_place 4_cts 5_1_grt 5_2_route 6_final
TOP_SIGNOFF      ?= $(BUILD)/signoff/rtu_top

.PHONY: top-cells
top-cells: OUT ?= $(CHECKS_DIR)/top_cells
top-cells:
	$(PYTHON) scripts/top_cells.py --synth $(TOP_DIR)/1_synth.v \
	  --def $(foreach stage,$(TOP_CELLS_STAGES),$(TOP_DIR)/$(stage).def) \
	  --lef $(KIT_LEFS) $(TILE_VIEWS).lef --power $(TOP_SIGNOFF)/power/instances.tsv \
	  --report $(TOP_SIGNOFF)/report.json --out $(OUT)

# ------------------------------------------------------------------------------
# Strip tracks
# ------------------------------------------------------------------------------
# Tracks that the top's grid leaves in the strip, the south row and the row
# channel, and the routed wires across each column channel.
.PHONY: strip-tracks
strip-tracks:
	$(PYTHON) scripts/strip_tracks.py --def $(FINAL_TOP_DIR)/6_final.def \
	  --grid-def $(BUILD)/rtu_top/2_floorplan.def --lef $(LEF_TECH) \
	  --tile-lef $(BUILD)/rtu_lane/rtu_lane.lef --congestion $(BUILD)/rtu_top/5_1_congestion.rpt \
	  --grt-log $(BUILD)/rtu_top/5_1_grt.log --out $(CHECKS_DIR)/strip_tracks

# ------------------------------------------------------------------------------
# Lane counts
# ------------------------------------------------------------------------------
# The top's masks and workload runs at 12 and 14 lanes, where the columns of
# the networks hold up to six threads and some hold one fewer.
lanes_dir = $(CHECKS_DIR)/lanes/$(1)

.PHONY: lane-counts test-lane-counts
lane-counts:
	$(PYTHON) scripts/lane_counts.py --out $(call lanes_dir,rtl) \
	  --simulate "$(call sim_run,$(call lanes_dir,rtl)/{lanes}/files.f,rtu_top_tb,1)"

# Columns sized by THREADS / COLUMNS, which drops threads 30 and 31 at 12 lanes,
# must fail.
test-lane-counts:
	@mkdir -p $(call lanes_dir,short)
	sed 's|(THREADS + COLUMNS - 1) / COLUMNS|THREADS / COLUMNS|' rtl/rtu_compaction.sv \
	  > $(call lanes_dir,short)/rtu_compaction.sv
	sed 's|(THREADS + COLUMNS - 1) / COLUMNS|THREADS / COLUMNS|' rtl/rtu_expansion.sv \
	  > $(call lanes_dir,short)/rtu_expansion.sv
	@! $(PYTHON) scripts/lane_counts.py --lanes 12 --out $(call lanes_dir,short) \
	  --replace rtl/rtu_compaction.sv=$(call lanes_dir,short)/rtu_compaction.sv \
	  --replace rtl/rtu_expansion.sv=$(call lanes_dir,short)/rtu_expansion.sv \
	  --simulate "$(call sim_run,$(call lanes_dir,short)/{lanes}/files.f,rtu_top_tb,1)" \
	  > $(call lanes_dir,short)/check.log
	@grep -q "^lane counts: FAIL: 12 lanes masks" $(call lanes_dir,short)/check.log
	@echo "lane counts: the short columns fail as they should"

# ------------------------------------------------------------------------------
# Top bench on the RTL alone
# ------------------------------------------------------------------------------
# core_reset_word shows the capture of the lane disable word a late copy of
# each held bit, forced into the top. The sign-off's bench may not reach into
# the design and a netlist has no such name, so the run has a bench copy of
# its own (Makefile) and runs on the RTL alone.
bench_dir   = $(CHECKS_DIR)/bench/$(1)
RELEASE_1_3 := 6768830
RING_FILES  := rtl/rtu_top_ring.sv rtl/rtu_lane_ring.sv rtl/rtu_lane_config.sv
KIT_MODELS  := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: test-bench-rtl test-core-reset-word test-bench-release
test-bench-rtl: test-core-reset-word test-bench-release

test-core-reset-word: $(RTL_BENCH)
	@mkdir -p $(call bench_dir,rtl)
	@printf '%s\n' $(RTL_rtu_top) $(KIT_MODELS) $(RTL_BENCH) > $(call bench_dir,rtl)/files.f
	-$(call sim_run,$(call bench_dir,rtl)/files.f,rtu_top_tb,1) +test=core_reset_word \
	  > $(call bench_dir,rtl)/core_reset_word.log 2>&1
	@grep -E "^(BENCH|part) " $(call bench_dir,rtl)/core_reset_word.log
	@grep -q "^BENCH PASS" $(call bench_dir,rtl)/core_reset_word.log

# Release 1.3's ring segments and lane vector capture in place of the current
# ones must fail each of the three new parts, the first two on their defects.
test-bench-release: $(RTL_BENCH)
	@mkdir -p $(call bench_dir,release)
	@for file in $(RING_FILES); do \
	  git show $(RELEASE_1_3):$$file > $(call bench_dir,release)/$$(basename $$file) || exit 1; \
	done
	@for file in $(RTL_rtu_top) $(KIT_MODELS) $(RTL_BENCH); do \
	  case " $(RING_FILES) " in *" $$file "*) echo $(call bench_dir,release)/$$(basename $$file);; *) echo $$file;; esac; \
	done > $(call bench_dir,release)/files.f
	@for test in ring_update_reset ring_reset_capture core_reset_word; do \
	  echo "$(call sim_run,$(call bench_dir,release)/files.f,rtu_top_tb,1) +test=$$test"; \
	  $(call sim_run,$(call bench_dir,release)/files.f,rtu_top_tb,1) +test=$$test \
	    > $(call bench_dir,release)/$$test.log 2>&1; \
	  grep -q "^BENCH FAIL" $(call bench_dir,release)/$$test.log || { echo "$$test passed on release 1.3"; exit 1; }; \
	done
	@grep -q "mask 00000007, expected reg 255 mask 00003fff" $(call bench_dir,release)/ring_update_reset.log
	@grep -q "capture 1 ring cycles after a ring reset: lane 0 invalid reads 0" $(call bench_dir,release)/ring_reset_capture.log
	@echo "bench: release 1.3's ring crossings fail the three runs as they should"

# ------------------------------------------------------------------------------
# Spread of the disable word
# ------------------------------------------------------------------------------
# The sixteen held disable bits of one ring edge must reach the first stage of
# their synchronizer within one core period, on the final top at SS and FF.
# A limit of 300 ps must fail on the release layouts.
.PHONY: disable-spread test-disable-spread
disable-spread:
	@mkdir -p $(CHECKS_DIR)
	$(call stage_env,rtu_top) BUILD_DIR=$(FINAL_TOP_DIR) $(PNR_RUN) scripts/disable_spread.tcl \
	  > $(CHECKS_DIR)/disable_spread.log 2>&1 || { tail -20 $(CHECKS_DIR)/disable_spread.log; exit 1; }
	@grep -E "^disable spread.*(window|PASS)" $(CHECKS_DIR)/disable_spread.log

test-disable-spread:
	@mkdir -p $(CHECKS_DIR)
	@! $(call stage_env,rtu_top) BUILD_DIR=$(FINAL_TOP_DIR) SPREAD_LIMIT=300 $(PNR_RUN) scripts/disable_spread.tcl \
	  > $(CHECKS_DIR)/disable_spread_300.log 2>&1
	@grep -q "window reaches the limit" $(CHECKS_DIR)/disable_spread_300.log
	@echo "disable spread: a limit of 300 ps fails as it should"

# ------------------------------------------------------------------------------
# Lockstep with release 1.0
# ------------------------------------------------------------------------------
# Every run of the locked bench with release 1.0 beside the current top, their
# outputs compared in four states at each core clock edge. The tests added
# since release 1.0 are left out, because they show where release 1.0 is wrong.
lockstep_dir = $(CHECKS_DIR)/lockstep/$(1)
LOCKSTEP_TESTS = workload masks corners disable flag_clears reset_domains ring_resets 'random +seed=1' \
                 slab_infinite stream_gaps

.PHONY: lockstep test-lockstep
lockstep:
	$(PYTHON) scripts/lockstep.py --out $(call lockstep_dir,rtl) --tests $(LOCKSTEP_TESTS) \
	  --simulate "$(call sim_run,{files},rtu_top_tb,1)"

# The expansion column from before a29db61 selects with an if on the route, so
# it reads 0 where release 1.0 reads X, and must fail.
test-lockstep:
	@mkdir -p $(call lockstep_dir,if_select)
	git show a29db61^:rtl/rtu_expansion_column.sv > $(call lockstep_dir,if_select)/rtu_expansion_column.sv
	@! $(PYTHON) scripts/lockstep.py --tests masks --out $(call lockstep_dir,if_select) \
	  --replace rtl/rtu_expansion_column.sv=$(call lockstep_dir,if_select)/rtu_expansion_column.sv \
	  --simulate "$(call sim_run,{files},rtu_top_tb,1)" \
	  > $(call lockstep_dir,if_select)/check.log
	@grep -q "^lockstep: FAIL: masks [0-9]* mismatches (res_data" $(call lockstep_dir,if_select)/check.log
	@echo "lockstep: the if select fails as it should"

# ------------------------------------------------------------------------------
# Edge overhang
# ------------------------------------------------------------------------------
# How far the top's layout and its abstract reach past the die outline, per
# layer and edge. Every shape must stay within the outline.
.PHONY: edge-overhang
edge-overhang: $$(HANDOFF_DIR)/rtu_top.lef
	$(KLAYOUT_PY) scripts/edge_overhang.py --def $(FINAL_TOP_DIR)/6_final.def --gds $(FINAL_TOP_DIR)/6_final.gds \
	  --top rtu_top --lef $(HANDOFF_DIR)/rtu_top.lef --out $(CHECKS_DIR)/layout/edge_overhang.txt --inside

# ------------------------------------------------------------------------------
# Negative tests
# ------------------------------------------------------------------------------
# The unit tests need no build, the others the placed tile.
test-checks: test-scan-shift test-reset-sim
	$(PYTHON) -m unittest discover -s tests/checks -t .
