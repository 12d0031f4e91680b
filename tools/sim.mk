# simulations of the project's own checks; read after tools.mk and flow/flow.mk

CHECK_DIR   ?= $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
VERDICT     := scripts/verdict.sh
SIM_CHECK   := $(SIM_RUN) --timescale 1ns/1ps --seed 1

# four-state reset simulation of the RTL, from an all-unknown start
RESET_X_DIR   := $(CHECK_DIR)/reset_x
RESET_X_FILES := $(wildcard tb/models/*.sv) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v tests/reset_x/reset_x_bench.sv tests/reset_x/reset_x_tb.sv
RESET_X_RUN    = $(SIM_CHECK) -f $(1) --top reset_x_tb

.PHONY: check-reset-x check-reset-x-bad
check-reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL) $(RESET_X_FILES) > $(RESET_X_DIR)/rtl.f
	$(VERDICT) reset-x $(RESET_X_DIR)/rtl.log "$(call RESET_X_RUN,$(RESET_X_DIR)/rtl.f)"

# The copy is written through the real path, because patch refuses to write
# through the build folder's link.
check-reset-x-bad:
	mkdir -p $(RESET_X_DIR)/bad
	patch -s -o $$(realpath $(RESET_X_DIR))/bad/build_in.sv rtl/build_in.sv < tests/cases/reset_x_build_in.patch
	! cmp -s rtl/build_in.sv $(RESET_X_DIR)/bad/build_in.sv
	printf '%s\n' $(patsubst rtl/build_in.sv,$(RESET_X_DIR)/bad/build_in.sv,$(RTL)) $(RESET_X_FILES) > $(RESET_X_DIR)/bad.f
	$(VERDICT) --bad reset-x $(RESET_X_DIR)/bad.log "$(call RESET_X_RUN,$(RESET_X_DIR)/bad.f)"

# scan shift through every chain of a stitched netlist, with the kit's cell
# models and no timing
SCAN_NETLIST  ?= $(PLACED_NETLIST)
SCAN_DIR      := $(CHECK_DIR)/scan_shift
SCAN_RUN       = python3 scripts/scan_shift.py $(1) $(SCAN_DIR)/$(2) $(CELL_MODELS) tb/models \
	tests/scan_shift/scan_shift_tb.sv $(SCAN_RING_CHAIN) && \
	$(SIM_CHECK) -nospecify -f $(SCAN_DIR)/$(2)/files.f --top scan_shift_tb

.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: $(SCAN_NETLIST)
	$(VERDICT) scan-shift $(SCAN_DIR)/netlist.log "$(call SCAN_RUN,$<,netlist)"

check-scan-shift-bad:
	$(VERDICT) scan-shift $(SCAN_DIR)/small.log "$(call SCAN_RUN,tests/cases/scan_small.v,small)"
	$(VERDICT) --bad scan-shift $(SCAN_DIR)/small_cut.log "$(call SCAN_RUN,tests/cases/scan_small_cut.v,small_cut)"
	$(VERDICT) --bad scan-shift $(SCAN_DIR)/small_held.log "$(call SCAN_RUN,tests/cases/scan_small_held.v,small_held)"
	$(VERDICT) --bad scan-shift $(SCAN_DIR)/small_clock.log "$(call SCAN_RUN,tests/cases/scan_small_clock.v,small_clock)"

# the cut-batch test of the bench at the level's period, on the RTL and on a
# copy whose batch state is cleared by a core reset alone (finding D5); the
# bench's verdict line is renamed for the verdict script
CUT_BATCH_DIR    := $(CHECK_DIR)/cut_batch
CUT_BATCH_PERIOD  = $(shell python3 -c 'import json;print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
CUT_BATCH_FILES  := $(wildcard tb/models/*.sv) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v tb/isernia_tb.sv
CUT_BATCH_RUN     = $(SIM_CHECK) -f $(1) --top isernia_tb +test=cut_batch +period_ns=$(CUT_BATCH_PERIOD) \
	| sed 's/^BENCH \(PASS\|FAIL\)/cut-batch: \1/'

.PHONY: check-cut-batch check-cut-batch-bad
check-cut-batch:
	mkdir -p $(CUT_BATCH_DIR)
	printf '%s\n' $(RTL) $(CUT_BATCH_FILES) > $(CUT_BATCH_DIR)/rtl.f
	$(VERDICT) cut-batch $(CUT_BATCH_DIR)/rtl.log "$(call CUT_BATCH_RUN,$(CUT_BATCH_DIR)/rtl.f)"

check-cut-batch-bad:
	mkdir -p $(CUT_BATCH_DIR)/bad
	patch -s -o $$(realpath $(CUT_BATCH_DIR))/bad/probe_in.sv rtl/probe_in.sv < tests/cases/cut_batch_probe_in.patch
	! cmp -s rtl/probe_in.sv $(CUT_BATCH_DIR)/bad/probe_in.sv
	printf '%s\n' $(patsubst rtl/probe_in.sv,$(CUT_BATCH_DIR)/bad/probe_in.sv,$(RTL)) $(CUT_BATCH_FILES) > $(CUT_BATCH_DIR)/bad.f
	$(VERDICT) --bad cut-batch $(CUT_BATCH_DIR)/bad.log "$(call CUT_BATCH_RUN,$(CUT_BATCH_DIR)/bad.f)"

# the reset cases at the edges of the overlap and window rules, each with a
# synchronizer resolving an edge late, at the level's period. Each bad run
# shortens one case below its rule and must fail with that case's own STATUS[13]
# mismatch, after which a verdict line is written. In mission mode one cycle
# between the pins is still enough, so the window cases run with none.
RESET_EDGES_DIR := $(CHECK_DIR)/reset_edges
RESET_EDGES_RUN  = $(SIM_CHECK) -f $(RESET_EDGES_DIR)/rtl.f --top isernia_tb $(1) +period_ns=$(CUT_BATCH_PERIOD)
RESET_EDGES_GOOD = $(call RESET_EDGES_RUN,$(1)) | sed 's/^BENCH \(PASS\|FAIL\)/reset-edges: \1/'
RESET_EDGES_BAD  = $(call RESET_EDGES_RUN,$(1)) | sed 's/.*MISMATCH.*STATUS.13. \($(2)\).*/&\nreset-edges: FAIL, \1/'

EDGES_CORE_LAST := 1 after both resets overlapping by 1 clk cycles with rst_n falling last (core synchronizer late)
EDGES_RING_LAST := 1 after both resets overlapping by 1 clk cycles with ring_rst_n falling last (ring synchronizer late)
EDGES_RING_CORE := 0 after resets alone in turn with 0 clk cycles from ring_rst_n up to rst_n down and 2 from rst_n up to ring_rst_n down (ring synchronizer late)
EDGES_CORE_RING := 0 after resets alone in turn with 2 clk cycles from ring_rst_n up to rst_n down and 0 from rst_n up to ring_rst_n down (core synchronizer late)
EDGES_TEST_LAST := 1 after both resets overlapping by 3 clk cycles with ring_rst_n falling last (ring synchronizer late in test mode)
EDGES_TEST_TURN := 0 after resets alone in turn with 2 clk cycles from ring_rst_n up to rst_n down and 2 from rst_n up to ring_rst_n down (ring synchronizer late in test mode)

.PHONY: check-reset-edges check-reset-edges-bad
check-reset-edges:
	mkdir -p $(RESET_EDGES_DIR)
	printf '%s\n' $(RTL) $(CUT_BATCH_FILES) > $(RESET_EDGES_DIR)/rtl.f
	$(VERDICT) reset-edges $(RESET_EDGES_DIR)/mission.log "$(call RESET_EDGES_GOOD,+test=reset_edges)"
	$(VERDICT) reset-edges $(RESET_EDGES_DIR)/test_mode.log "$(call RESET_EDGES_GOOD,+test=test_mode)"

check-reset-edges-bad:
	mkdir -p $(RESET_EDGES_DIR)
	printf '%s\n' $(RTL) $(CUT_BATCH_FILES) > $(RESET_EDGES_DIR)/rtl.f
	$(VERDICT) --bad reset-edges $(RESET_EDGES_DIR)/core_last.log \
		"$(call RESET_EDGES_BAD,+test=reset_edges +overlap_core_last=1,$(EDGES_CORE_LAST))"
	$(VERDICT) --bad reset-edges $(RESET_EDGES_DIR)/ring_last.log \
		"$(call RESET_EDGES_BAD,+test=reset_edges +overlap_ring_last=1,$(EDGES_RING_LAST))"
	$(VERDICT) --bad reset-edges $(RESET_EDGES_DIR)/ring_core.log \
		"$(call RESET_EDGES_BAD,+test=reset_edges +gap_ring_core=0,$(EDGES_RING_CORE))"
	$(VERDICT) --bad reset-edges $(RESET_EDGES_DIR)/core_ring.log \
		"$(call RESET_EDGES_BAD,+test=reset_edges +gap_core_ring=0,$(EDGES_CORE_RING))"
	$(VERDICT) --bad reset-edges $(RESET_EDGES_DIR)/test_last.log \
		"$(call RESET_EDGES_BAD,+test=test_mode +test_overlap=3,$(EDGES_TEST_LAST))"
	$(VERDICT) --bad reset-edges $(RESET_EDGES_DIR)/test_turn.log \
		"$(call RESET_EDGES_BAD,+test=test_mode +test_gap=2,$(EDGES_TEST_TURN))"

# equivalence proofs of the mutants that survived the sign-off draw, each on
# the module that holds it, from a reset on; every survivor is run, and one
# that is not proved stays listed with the checker's counterexample. They read
# only the list of libraries of an earlier synthesis, which make synth writes.
MUTANT_DIR := $(BUILD)/eq/mutants
MUTANT_RUN  = RTL='$(RTL)' THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) tools/mutant_equiv.sh \
	$(MUTANT_DIR)/$(1) tests/cases/$(1).patch $(SYNTH_DIR) $(2) '$(3)' '$(4)'

.PHONY: mutant-proofs mutant-equiv-check
mutant-proofs:
	-$(call MUTANT_RUN,mutant_translate_busy,translate_load,clk,rst:1)
	-$(call MUTANT_RUN,mutant_rebuild_scan_index,rebuild,clk,rst:1)
	-$(call MUTANT_RUN,mutant_window_data_gate,probe_window,clk,rst:1)
	-$(call MUTANT_RUN,mutant_window_load_id,probe_window,clk,rst:1)
	-$(call MUTANT_RUN,mutant_ring_capture,ring_node,clk ring_clk,rst:1 ring_rst:1)

# the proof script on a rewrite of equal function, and on a mutant that
# changes an output
mutant-equiv-check:
	$(VERDICT) mutant-equiv $(MUTANT_DIR)/equal.log "$(call MUTANT_RUN,mutant_equal_busy,translate_load,clk,rst:1)"
	$(VERDICT) --bad mutant-equiv $(MUTANT_DIR)/busy.log "$(call MUTANT_RUN,mutant_translate_busy,translate_load,clk,rst:1)"
