# layout stages after placement: clock tree, routing, ECO, fill and GDS

CTS_DB        := $(LAYOUT)/5_cts.odb
ROUTE_DB      := $(LAYOUT)/6_route.odb
ROUTE_SPEF    := $(LAYOUT)/6_route.spef
ECO_DB        := $(LAYOUT)/7_eco.odb
ECO_SPEF      := $(LAYOUT)/7_eco.spef
FINAL_DB      := $(LAYOUT)/8_final.odb
FINAL_DEF     := $(LAYOUT)/final.def
FINAL_NETLIST := $(LAYOUT)/final.v
FINAL_SPEF    := $(LAYOUT)/final.spef
FINAL_GDS     := $(LAYOUT)/final.gds

# Every stage times each mode at the slow and the fast corner, the latter
# with the same cells and macros.
FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))
MODE_SDCS := func $(FUNC_SDC) shift $(SHIFT_SDC)

# clock tree
CTS_WIRE_LAYER       := M5
CTS_ROOT_BUFFER      := BUFx16f_ASAP7_75t_L
CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE     := 24
CTS_CLUSTER_DIAMETER := 30
CTS_MAX_SLEW         := 70
CTS_MACRO_BUFFER     := BUFx4_ASAP7_75t_L

# timing repair, in ps, at every stage from the clock tree on
SETUP_MARGIN := 10
HOLD_MARGIN  := 15

# routing
ROUTE_ITERATIONS := 64
ANTENNA_MARGIN   := 10

# fill
FILL_CELLS := $(foreach flavour,$(CELL_FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# GDS
CELL_GDS    := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYER_MAP   := $(PLATFORM_DIR)/KLayout/asap7.lyt
EMPTY_CELLS := fakeram.*

export FAST_LIBS MODE_SDCS KIT_RCX CTS_DB ROUTE_DB ROUTE_SPEF ECO_DB ECO_SPEF FINAL_DB FINAL_DEF FINAL_NETLIST FINAL_SPEF
export CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SLEW CTS_MACRO_BUFFER
export SETUP_MARGIN HOLD_MARGIN ROUTE_ITERATIONS ANTENNA_MARGIN FILL_CELLS

# Every stage runs under a time limit, so that one that does not converge
# stops the flow. PIN_CPUS pins a run to a list of cores, for example 0-7.
PIN_CPUS    ?=
stage_run    = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) timeout $(1) $(PNR_RUN)
CTS_LIMIT    := 40m
ROUTE_LIMIT  := 120m
ECO_LIMIT    := 60m
FINISH_LIMIT := 30m

.PHONY: cts route eco finish gds
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS)

# clock tree, and repair of each mode at both corners
STAMP_FILES_cts = flow/cts.tcl flow/backend.mk flow/settings.mk $(CONSTRAINT_FILES) \
	$(PLACE_DB) $(KIT_RC) $(KIT_ROUTE) $(FAST_LIBS)
$(BUILD)/stamps/cts.sha: $(PLACE_DB)
$(CTS_DB): $(BUILD)/stamps/cts.sha
	time $(call stage_run,$(CTS_LIMIT)) flow/cts.tcl 2>&1 | tee $(LAYOUT)/5_cts.log || { rm -f $@; exit 1; }

# global route, antenna repair and detailed route
STAMP_FILES_route = flow/route.tcl flow/backend.mk flow/settings.mk $(CONSTRAINT_FILES) \
	$(CTS_DB) $(KIT_RC) $(KIT_ROUTE)
$(BUILD)/stamps/route.sha: $(CTS_DB)
$(ROUTE_DB) $(ROUTE_SPEF) &: $(BUILD)/stamps/route.sha
	time $(call stage_run,$(ROUTE_LIMIT)) flow/route.tcl 2>&1 | tee $(LAYOUT)/6_route.log \
		|| { rm -f $(ROUTE_DB) $(ROUTE_SPEF); exit 1; }

# repair of what extraction shows on the routed block
STAMP_FILES_eco = flow/eco.tcl flow/backend.mk flow/settings.mk $(CONSTRAINT_FILES) \
	$(ROUTE_DB) $(ROUTE_SPEF) $(KIT_RC) $(KIT_ROUTE) $(KIT_RCX)
$(BUILD)/stamps/eco.sha: $(ROUTE_DB)
$(ECO_DB) $(ECO_SPEF) &: $(BUILD)/stamps/eco.sha
	time $(call stage_run,$(ECO_LIMIT)) flow/eco.tcl 2>&1 | tee $(LAYOUT)/7_eco.log \
		|| { rm -f $(ECO_DB) $(ECO_SPEF); exit 1; }

# fill, final database, DEF and netlist
STAMP_FILES_finish = flow/finish.tcl flow/backend.mk flow/settings.mk $(CONSTRAINT_FILES) \
	$(ECO_DB) $(KIT_RC) $(KIT_RCX)
$(BUILD)/stamps/finish.sha: $(ECO_DB)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(BUILD)/stamps/finish.sha
	time $(call stage_run,$(FINISH_LIMIT)) flow/finish.tcl 2>&1 | tee $(LAYOUT)/8_final.log \
		|| { rm -f $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF); exit 1; }

# GDS: the DEF's wiring with the cells' layouts; the SRAMs have none and stay empty
STAMP_FILES_gds = flow/merge_gds.py flow/backend.mk flow/settings.mk $(FINAL_DEF) \
	$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(LAYER_MAP)
$(BUILD)/stamps/gds.sha: $(FINAL_DEF)
$(FINAL_GDS): $(BUILD)/stamps/gds.sha
	klayout -b -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out_file=$@ -rd layer_map=$(LAYER_MAP) \
		-rd lefs="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd empty="$(EMPTY_CELLS)" \
		-rd reserved_pitch=$(RESERVED_PITCH) -rd reserved_offset=$(RESERVED_OFFSET) \
		2>&1 | tee $(LAYOUT)/gds.log || { rm -f $@; exit 1; }
