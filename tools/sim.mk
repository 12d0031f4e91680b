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
