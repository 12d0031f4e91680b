# layout targets that the sign-off command does not measure, with the
# per-layer track count for the hand-off; read after flow/flow.mk

CHECK_DIR   ?= $(BUILD)/checks
TARGETS_DEF ?= $(LAYOUT)/final.def
TRACK_TABLE ?= $(BUILD)/views/track_count.txt
TARGETS_RUN  = LAYOUT_DEF=$(1) NETLIST=$(2) TECH_LEF=$(KIT_TECH_LEF) TRACK_TABLE=$(3) \
	UTILIZATION_MIN=$(CORE_UTILIZATION_MIN) UTILIZATION_MAX=$(CORE_UTILIZATION_MAX) \
	$(PNR_RUN) scripts/check_layout_targets.tcl

.PHONY: check-layout-targets check-layout-targets-bad
check-layout-targets: $(TARGETS_DEF) $(SYNTH_NETLIST) $(KIT_TECH_LEF)
	scripts/verdict.sh layout-targets $(CHECK_DIR)/layout_targets.log \
		"$(call TARGETS_RUN,$(TARGETS_DEF),$(SYNTH_NETLIST),$(TRACK_TABLE))"

# every target must be missed on the bad layout
check-layout-targets-bad: $(KIT_TECH_LEF)
	scripts/verdict.sh --bad layout-targets $(CHECK_DIR)/layout_targets_bad.log \
		"$(call TARGETS_RUN,tests/cases/layout_bad.def,tests/cases/layout_bad.v,$(CHECK_DIR)/layout_bad_tracks.txt)"
	grep -q '^layout-targets: FAIL, 6 of 6 targets missed' $(CHECK_DIR)/layout_targets_bad.log

# hold at the fast corner in cell and wire delay, and on best-case wires
# The kit has no best-case extraction rules, so the best-case corner is an
# assumed scale of every extracted wire: 0.75 of its resistance and 0.85 of
# its capacitance, which shortens an RC delay by 36%.
HOLD_NETLIST ?= $(FINAL_NETLIST)
HOLD_SPEF    ?= $(FINAL_SPEF)
WIRE_SCALE   ?= 0.75 0.85

.PHONY: hold-wire-share
hold-wire-share: $(HOLD_NETLIST) $(HOLD_SPEF)
	HOLD_NETLIST=$(HOLD_NETLIST) HOLD_SPEF=$(HOLD_SPEF) HOLD_TOP=isernia HOLD_DIR=$(CHECK_DIR)/hold_wire_share \
		WIRE_SCALE="$(WIRE_SCALE)" scripts/verdict.sh hold-wire-share $(CHECK_DIR)/hold_wire_share.log \
		"$(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) tclsh scripts/hold_wire_share.tcl"

# failing setup paths at the slow corner, counted by class, with the cells on
# them; the released layout can be timed at the grade's period with
# make LEVEL=isernia_1200 path-classes CLASS_NETLIST=build/layout/final.v CLASS_SPEF=...
CLASS_NETLIST ?= $(FINAL_NETLIST)
CLASS_SPEF    ?= $(FINAL_SPEF)
CLASS_TABLE   ?= $(CHECK_DIR)/path_classes.txt

.PHONY: path-classes
path-classes: $(CLASS_NETLIST) $(CLASS_SPEF)
	mkdir -p $(CHECK_DIR)
	CLASS_NETLIST=$(CLASS_NETLIST) CLASS_SPEF=$(CLASS_SPEF) CLASS_TABLE=$(CLASS_TABLE) \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl > $(CHECK_DIR)/path_classes.log 2>&1 \
		|| { tail -n 5 $(CHECK_DIR)/path_classes.log; exit 1; }
	cat $(CLASS_TABLE)
