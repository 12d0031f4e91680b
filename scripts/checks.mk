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

# clock insertion delay and skew at the port registers, at the slow corner in
# mission mode (a measurement, with no limit of its own); for a level with a
# change, make port-clock CLOCK_NETLIST=... CLOCK_SPEF=... times that layout
CLOCK_NETLIST ?= $(FINAL_NETLIST)
CLOCK_SPEF    ?= $(FINAL_SPEF)
CLOCK_TABLE   ?= $(CHECK_DIR)/port_clock.txt

.PHONY: port-clock
port-clock: $(CLOCK_NETLIST) $(CLOCK_SPEF)
	mkdir -p $(CHECK_DIR)
	CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_clock.tcl > $(CHECK_DIR)/port_clock.log 2>&1 \
		|| { grep '^port-clock' $(CHECK_DIR)/port_clock.log; exit 1; }
	grep -q '^port-clock: PASS' $(CHECK_DIR)/port_clock.log
	sed -n '/^group/,/^port-clock/p' $(CHECK_DIR)/port_clock.log | grep -v '^register\|^Warning' | tee $(CLOCK_TABLE)

# placed cell density in each planned region
# The planned regions of each floorplan, as name and core box in um, which
# tile the core; make region-density gives each one's placed cell density.
# The two full-size levels share macro positions, so they share the plan.
REGION_PLAN := west 0.00 0.00 35.64 142.56 south 35.64 0.00 100.44 47.52 \
	banks_south 100.44 0.00 156.60 47.52 window_west 35.64 47.52 100.44 100.56 \
	window 100.44 47.52 156.60 100.56 table 35.64 100.56 76.14 142.56 \
	banks_north 76.14 100.56 156.60 142.56 east 156.60 0.00 178.20 142.56
ifeq ($(LEVEL),isernia_compact)
REGION_PLAN :=  west_south 0.00 0.00 35.64 47.52 south_band 35.64 0.00 83.16 10.80 \
	hasher 35.64 10.80 83.16 47.52 banks_south 83.16 0.00 137.80 47.52 \
	window_west 0.00 47.52 83.16 83.28 window 83.16 47.52 137.80 83.28 \
	table 0.00 83.28 63.58 125.28 banks_north 63.58 83.28 137.80 125.28 east 137.80 0.00 156.60 125.28
endif
DENSITY_DB ?= $(PLACE_DB)

.PHONY: region-density
region-density: $(DENSITY_DB)
	test -n "$(REGION_PLAN)" || { echo "region-density: the level $(LEVEL) has no region plan"; exit 1; }
	mkdir -p $(CHECK_DIR)
	DENSITY_DB=$(DENSITY_DB) MACRO_HALO=$(MACRO_HALO) REGION_PLAN="$(REGION_PLAN)" \
		$(PNR_RUN) scripts/region_density.tcl > $(CHECK_DIR)/region_density.log 2>&1 \
		|| { tail -n 5 $(CHECK_DIR)/region_density.log; exit 1; }
	sed -n '/^region /,$$p' $(CHECK_DIR)/region_density.log | grep -v '^\[' | tee $(CHECK_DIR)/region_density.txt

# placed cell area by unit, from a placed or routed layout (UNIT_DEF)
UNIT_DEF ?= $(FINAL_DEF)

.PHONY: unit-areas
unit-areas: $(UNIT_DEF)
	mkdir -p $(CHECK_DIR)
	python3 scripts/unit_areas.py $(UNIT_DEF) $(CELL_LEFS) $(MACRO_LEFS) > $(CHECK_DIR)/unit_areas.txt
	cat $(CHECK_DIR)/unit_areas.txt

# the measurement must fail where the constraints define no clock
.PHONY: port-clock-bad
port-clock-bad: $(CLOCK_NETLIST) $(CLOCK_SPEF)
	scripts/verdict.sh --bad port-clock $(CHECK_DIR)/port_clock_bad.log \
		"CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) FLOW_SDC=tests/cases/no_clock.sdc \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_clock.tcl"
