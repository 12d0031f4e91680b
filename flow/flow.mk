# layout stages through global placement

include flow/settings.mk

LAYOUT := $(BUILD)/layout

FLOORPLAN_DB   := $(LAYOUT)/1_floorplan.odb
SCAN_DB        := $(LAYOUT)/2_scan.odb
GRID_DB        := $(LAYOUT)/3_grid.odb
PLACE_DB       := $(LAYOUT)/4_place.odb
PLACED_DEF     := $(LAYOUT)/placed.def
PLACED_NETLIST := $(LAYOUT)/placed.v
PLACED_IMAGE   := $(LAYOUT)/placed.png
FLOW_SDC       := $(FUNC_SDC)

export THREADS KIT_TECH_LEF KIT_TRACKS KIT_ROUTE KIT_RC SYNTH_NETLIST
export CELL_LEFS MACRO_LEFS SLOW_LIBS TAP_CELL PORT_BUFFER SITE DONT_USE
export VALUE_PIN_STRIP CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION_MIN CORE_UTILIZATION_MAX CORE_MARGIN BANK_CHANNEL EAST_STRIP
export MACRO_HALO TAP_DISTANCE RESERVED_PITCH RESERVED_OFFSET SIDE_PIN_LAYER SOUTH_PIN_LAYER PIN_TABLE
export SCAN_CHAINS SCAN_RING_CHAIN SCAN_FIRST_STAGES SCAN_BAND SCAN_ENABLE_FANOUT
export PDN_M5_WIDTH PDN_M5_PITCH PDN_MACRO_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_M7_PITCH
export PDN_CUT_PITCH PDN_TRACK_SHARE MACRO_POWER POWER_ACTIVITY PLACE_DENSITY PORT_BUFFERS_HELD PORT_BUFFERS_AT_PINS FLOW_SDC
export PAD_BOX UNIT_REGIONS SPARES_IN_PLACE SPARE_COLUMNS SPARE_ROWS SPARE_FOCUS SPARE_RING_RADIUS SPARE_REACH_X SPARE_REACH_Y
export SPARE_EDGE_MARGIN
export FLOORPLAN_DB SCAN_DB GRID_DB PLACE_DB PLACED_DEF PLACED_NETLIST PLACED_IMAGE
export REPORT_DIR := $(LAYOUT)/reports

.PHONY: floorplan grid place check-floorplan
floorplan: $(FLOORPLAN_DB)
grid: $(GRID_DB)
place: $(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_IMAGE)

# floorplan: core size, macros, keep-outs, taps and pins
STAMP_FILES_floorplan = flow/floorplan.tcl flow/pins.tcl flow/settings.mk $(SYNTH_NETLIST) $(KIT_TECH_LEF) $(KIT_TRACKS) $(PIN_TABLE)
$(BUILD)/stamps/floorplan.sha: $(SYNTH_NETLIST) $(KIT_FILES)
$(FLOORPLAN_DB): $(BUILD)/stamps/floorplan.sha
	mkdir -p $(REPORT_DIR)
	time $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LAYOUT)/1_floorplan.log

# scan flip-flops in place of the plain ones
STAMP_FILES_scan = flow/scan_swap.tcl flow/settings.mk $(FLOORPLAN_DB)
$(BUILD)/stamps/scan.sha: $(FLOORPLAN_DB)
$(SCAN_DB): $(BUILD)/stamps/scan.sha
	time $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(LAYOUT)/2_scan.log

# power grid and reserved M7 tracks
STAMP_FILES_grid = flow/grid.tcl flow/settings.mk $(SCAN_DB)
$(BUILD)/stamps/grid.sha: $(SCAN_DB)
$(GRID_DB): $(BUILD)/stamps/grid.sha
	time $(PNR_RUN) flow/grid.tcl 2>&1 | tee $(LAYOUT)/3_grid.log

# global placement, scan stitching, repair and detailed placement
STAMP_FILES_place = flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/settings.mk $(FLOW_SDC) $(PIN_TABLE) \
	$(CONSTRAINT_FILES) $(GRID_DB) $(KIT_ROUTE) $(KIT_RC)
$(BUILD)/stamps/place.sha: $(GRID_DB)
$(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(BUILD)/stamps/place.sha
	time $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LAYOUT)/4_place.log

# picture of the placed block, drawn by OpenROAD from the DEF
$(PLACED_IMAGE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log
	test -s $@

# floorplan and scan targets held against the placed block
check-floorplan: $(PLACE_DB)
	$(PNR_RUN) scripts/check_floorplan.tcl
