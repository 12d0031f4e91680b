# release 1.2: spare cells on release 1.1's routed block (the base), and the
# change of STATUS[13] and the cut probe batch made on the base in metal only;
# read after flow/backend.mk

.PHONY: eco-source eco-function
eco-source: $(ECO_APPLIED)

build/eco/src.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES)

# patch writes through the real path, because it refuses the build folder's link
$(ECO_APPLIED): build/eco/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/reset_x $(ECO_SRC)/tests/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $$(realpath $(ECO_SRC)) < $$file || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_APPLIED)

# the function of the change: lock, bench, mutants and coverage on the changed RTL
eco-function: $(ECO_APPLIED) $(KIT_FILES)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/eco_function

# base: spare cells placed into release 1.1's routed block
BASE_DIR     := $(BUILD)/base
SPARE_DB     := $(BASE_DIR)/1_spares.odb
BASE_DB      := $(BASE_DIR)/final.odb
BASE_DEF     := $(BASE_DIR)/final.def
BASE_NETLIST := $(BASE_DIR)/final.v
BASE_SPEF    := $(BASE_DIR)/final.spef
BASE_GDS     := $(BASE_DIR)/final.gds

# About 1% of the function's cells, in clusters of ten and a tie cell: an
# even grid of 12 by 9 sites, less those on macros, channels and the core's
# edge, and five more around each focus.
SPARE_COLUMNS       := 12
SPARE_ROWS          := 9
SPARE_FOCUS         := u_probe.u_in.* u_ring.*
SPARE_RING_RADIUS   := 9
SPARE_REACH_X       := 4.32
SPARE_REACH_Y       := 1.62
SPARE_EDGE_MARGIN   := 10
# The compact core keeps a larger share under macros, so its grid is finer
# for about the same number of clusters.
ifeq ($(LEVEL),isernia_compact)
SPARE_COLUMNS       := 13
SPARE_ROWS          := 10
SPARE_EDGE_MARGIN   := 6
endif
export SPARE_COLUMNS SPARE_ROWS SPARE_FOCUS SPARE_RING_RADIUS SPARE_REACH_X SPARE_REACH_Y SPARE_EDGE_MARGIN
SPARE_LIMIT := 30m

.PHONY: base
base: $(BASE_DEF) $(BASE_GDS)

STAMP_FILES_spares = flow/spares.tcl flow/change.mk flow/backend.mk flow/settings.mk $(FINAL_DB) $(KIT_RC) $(KIT_ROUTE)
$(BUILD)/stamps/spares.sha: $(FINAL_DB)
$(SPARE_DB): $(BUILD)/stamps/spares.sha
	mkdir -p $(BASE_DIR)
	SPARE_START_DB=$(FINAL_DB) SPARE_DB=$@ REPORT_DIR=$(BASE_DIR)/reports \
		$(call stage_run,$(SPARE_LIMIT)) flow/spares.tcl 2>&1 | tee $(BASE_DIR)/1_spares.log || { rm -f $@; exit 1; }

# fill, final database, DEF, netlist and timing, as for the released block
STAMP_FILES_base_finish = flow/finish.tcl flow/change.mk $(CONSTRAINT_FILES) $(SPARE_DB) $(KIT_RC) $(KIT_RCX)
$(BUILD)/stamps/base_finish.sha: $(SPARE_DB)
$(BASE_DB) $(BASE_DEF) $(BASE_NETLIST) $(BASE_SPEF) &: $(BUILD)/stamps/base_finish.sha
	ECO_DB=$(SPARE_DB) FINAL_DB=$(BASE_DB) FINAL_DEF=$(BASE_DEF) FINAL_NETLIST=$(BASE_NETLIST) FINAL_SPEF=$(BASE_SPEF) \
		REPORT_DIR=$(BASE_DIR)/reports $(call stage_run,$(FINISH_LIMIT)) flow/finish.tcl 2>&1 | tee $(BASE_DIR)/2_final.log \
		|| { rm -f $(BASE_DB) $(BASE_DEF) $(BASE_NETLIST) $(BASE_SPEF); exit 1; }

# GDS of a routed DEF: its wiring with the cells' layouts, as for the released block
merge_gds = klayout -b -r flow/merge_gds.py -rd def_file=$(1) -rd out_file=$(2) -rd layer_map=$(LAYER_MAP) \
	-rd lefs="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd empty="$(EMPTY_CELLS)" \
	-rd reserved_pitch=$(RESERVED_PITCH) -rd reserved_offset=$(RESERVED_OFFSET)

STAMP_FILES_base_gds = flow/merge_gds.py flow/change.mk $(BASE_DEF) $(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(LAYER_MAP)
$(BUILD)/stamps/base_gds.sha: $(BASE_DEF)
$(BASE_GDS): $(BUILD)/stamps/base_gds.sha
	$(call merge_gds,$(BASE_DEF),$@) 2>&1 | tee $(BASE_DIR)/gds.log || { rm -f $@; exit 1; }

# the change: a patch derived from the netlist of the changed RTL and made on
# the base's spares in metal only
CHANGE_DIR       := $(BUILD)/change
CHANGE_PATCH     := $(CHANGE_DIR)/patch.tcl
CHANGE_PATCH_DB  := $(CHANGE_DIR)/1_patch.odb
CHANGE_DB        := $(CHANGE_DIR)/final.odb
CHANGE_DEF       := $(CHANGE_DIR)/final.def
CHANGE_NETLIST   := $(CHANGE_DIR)/final.v
CHANGE_SPEF      := $(CHANGE_DIR)/final.spef
CHANGE_GDS       := $(CHANGE_DIR)/final.gds
CHANGE_MODE_SDCS := func $(ECO_FUNC_SDC) shift $(SHIFT_SDC)
CHANGE_LIMIT     := 30m

# the touched nets are routed on M2 to M4, below the base's M5 to M7
CHANGE_ROUTING_LAYERS := M2-M4
export CHANGE_ROUTING_LAYERS

.PHONY: change
change: $(CHANGE_DEF) $(CHANGE_GDS)

STAMP_FILES_change_patch = flow/eco_patch.py $(BASE_NETLIST) $(BASE_DEF) $(CHANGE_SYNTH_NETLIST)
$(BUILD)/stamps/change_patch.sha: $(BASE_NETLIST) $(BASE_DEF) $(CHANGE_SYNTH_NETLIST)
$(CHANGE_PATCH): $(BUILD)/stamps/change_patch.sha
	mkdir -p $(CHANGE_DIR)
	python3 flow/eco_patch.py $(BASE_NETLIST) $(BASE_DEF) $(CHANGE_SYNTH_NETLIST) $@ $(CHANGE_DIR)/patch.log \
		$(SLOW_LIBS) > $(CHANGE_DIR)/1_patch_derive.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/1_patch_derive.log; rm -f $@; exit 1; }
	cat $(CHANGE_DIR)/patch.log

STAMP_FILES_change_route = flow/change.tcl flow/change.mk $(CHANGE_PATCH) $(BASE_DB) $(KIT_RC) $(KIT_ROUTE)
$(BUILD)/stamps/change_route.sha: $(CHANGE_PATCH) $(BASE_DB)
$(CHANGE_PATCH_DB): $(BUILD)/stamps/change_route.sha
	BASE_DB=$(BASE_DB) PATCH_TCL=$(CHANGE_PATCH) PATCH_DB=$@ REPORT_DIR=$(CHANGE_DIR)/reports MODE_SDCS="$(CHANGE_MODE_SDCS)" \
		$(call stage_run,$(CHANGE_LIMIT)) flow/change.tcl 2>&1 | tee $(CHANGE_DIR)/2_route.log || { rm -f $@; exit 1; }

STAMP_FILES_change_finish = flow/finish.tcl flow/change.mk $(ECO_FUNC_SDC) constraints/isernia_eco.sdc $(CONSTRAINT_FILES) \
	$(CHANGE_PATCH_DB) $(KIT_RC) $(KIT_RCX)
$(BUILD)/stamps/change_finish.sha: $(CHANGE_PATCH_DB)
$(CHANGE_DB) $(CHANGE_DEF) $(CHANGE_NETLIST) $(CHANGE_SPEF) &: $(BUILD)/stamps/change_finish.sha
	ECO_DB=$(CHANGE_PATCH_DB) FINAL_DB=$(CHANGE_DB) FINAL_DEF=$(CHANGE_DEF) FINAL_NETLIST=$(CHANGE_NETLIST) \
		FINAL_SPEF=$(CHANGE_SPEF) MODE_SDCS="$(CHANGE_MODE_SDCS)" REPORT_DIR=$(CHANGE_DIR)/reports \
		$(call stage_run,$(FINISH_LIMIT)) flow/finish.tcl 2>&1 | tee $(CHANGE_DIR)/3_final.log \
		|| { rm -f $(CHANGE_DB) $(CHANGE_DEF) $(CHANGE_NETLIST) $(CHANGE_SPEF); exit 1; }

STAMP_FILES_change_gds = flow/merge_gds.py flow/change.mk $(CHANGE_DEF) $(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(LAYER_MAP)
$(BUILD)/stamps/change_gds.sha: $(CHANGE_DEF)
$(CHANGE_GDS): $(BUILD)/stamps/change_gds.sha
	$(call merge_gds,$(CHANGE_DEF),$@) 2>&1 | tee $(CHANGE_DIR)/gds.log || { rm -f $@; exit 1; }

# sign-off of release 1.2: the base and the change, each with the project's
# own checks; the hand-off views and pictures come from the change
BASE_CHECKS   := $(BASE_DIR)/checks
CHANGE_CHECKS := $(CHANGE_DIR)/checks

.PHONY: signoff-base-run signoff-change-run
signoff-base-run: $(BASE_DEF) $(BASE_GDS) $(SYNTH_NETLIST)
	signoff run $(BASE_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

signoff-change-run: $(CHANGE_DEF) $(CHANGE_GDS) $(CHANGE_SYNTH_NETLIST) $(ECO_APPLIED)
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: base-scan-shift base-layout-targets base-hold-wire-share
base-scan-shift: $(BASE_NETLIST)
	$(VERDICT) scan-shift $(SCAN_DIR)/base.log "$(call SCAN_RUN,$(BASE_NETLIST),base)"

base-layout-targets: $(BASE_DEF) $(SYNTH_NETLIST) $(KIT_TECH_LEF)
	scripts/verdict.sh layout-targets $(BASE_CHECKS)/layout_targets.log \
		"$(call TARGETS_RUN,$(BASE_DEF),$(SYNTH_NETLIST),$(BASE_CHECKS)/track_count.txt)"

base-hold-wire-share: $(BASE_NETLIST) $(BASE_SPEF)
	$(MAKE) --no-print-directory hold-wire-share HOLD_NETLIST=$(BASE_NETLIST) HOLD_SPEF=$(BASE_SPEF) CHECK_DIR=$(BASE_CHECKS)

.PHONY: change-scan-shift change-layout-targets change-hold-wire-share change-views change-pictures
change-scan-shift: $(CHANGE_NETLIST)
	$(VERDICT) scan-shift $(SCAN_DIR)/change.log "$(call SCAN_RUN,$(CHANGE_NETLIST),change)"

change-layout-targets: $(CHANGE_DEF) $(CHANGE_SYNTH_NETLIST) $(KIT_TECH_LEF)
	scripts/verdict.sh layout-targets $(CHANGE_CHECKS)/layout_targets.log \
		"$(call TARGETS_RUN,$(CHANGE_DEF),$(CHANGE_SYNTH_NETLIST),$(CHANGE_CHECKS)/track_count.txt)"

change-hold-wire-share: $(CHANGE_NETLIST) $(CHANGE_SPEF)
	$(MAKE) --no-print-directory hold-wire-share HOLD_NETLIST=$(CHANGE_NETLIST) HOLD_SPEF=$(CHANGE_SPEF) \
		CHECK_DIR=$(CHANGE_CHECKS) MODE_SDCS="$(CHANGE_MODE_SDCS)"

# the routed block, and the spares, taken ones marked
change-pictures: $(CHANGE_DIR)/final.png $(CHANGE_DIR)/spares.png

$(CHANGE_DIR)/final.png: $(CHANGE_DEF) flow/picture_block.py
	klayout -zz -r flow/picture_block.py -rd def_file=$(CHANGE_DEF) -rd out_file=$@ -rd width=640 \
		-rd lefs="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd macros="$(MACRO_MASTERS)" \
		-rd skip="$(FILL_CELLS) $(TAP_CELL)" -rd pin_layers="$(SIDE_PIN_LAYER) $(SOUTH_PIN_LAYER)" \
		> $(CHANGE_DIR)/final_picture.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/final_picture.log; exit 1; }
	test -s $@

$(CHANGE_DIR)/spares.png: $(CHANGE_DEF) $(CHANGE_PATCH) flow/picture_block.py
	klayout -zz -r flow/picture_block.py -rd def_file=$(CHANGE_DEF) -rd out_file=$@ -rd width=640 \
		-rd lefs="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd macros="$(MACRO_MASTERS)" \
		-rd skip="$(FILL_CELLS) $(TAP_CELL)" -rd pin_layers="$(SIDE_PIN_LAYER) $(SOUTH_PIN_LAYER)" \
		-rd marked="spare_* u_ring_active_sync.*" \
		> $(CHANGE_DIR)/spares_picture.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/spares_picture.log; exit 1; }
	test -s $@
