# isernia build: RTL checks, synthesis, layout stages and sign-off
# every result lives under build/, which may be a link to a cache folder

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS     ?= 8

# levels: the block isernia at 1.06 GHz, its speed grade isernia_1200 at
# 1.20 GHz, and the compact derivative isernia_compact on a smaller outline,
# all three built from the same RTL and scripts; each has its own design file,
# which holds its clock period, its constraint entries, its sign-off
# configuration and its build folder
LEVEL ?= isernia
ifeq ($(LEVEL),isernia)
DESIGN_FILE := design.json
BUILD       ?= build
else ifeq ($(LEVEL),isernia_1200)
DESIGN_FILE := designs/isernia_1200.json
BUILD       ?= build/isernia_1200
else ifeq ($(LEVEL),isernia_compact)
DESIGN_FILE := designs/isernia_compact.json
BUILD       ?= build/isernia_compact
else
$(error LEVEL must be isernia, isernia_1200 or isernia_compact, not $(LEVEL))
endif
FUNC_SDC  := constraints/$(LEVEL)_func.sdc
SHIFT_SDC := constraints/$(LEVEL)_shift.sdc
# the level's constraint files, which the stages' stamps follow
CONSTRAINT_FILES := $(sort $(FUNC_SDC) $(SHIFT_SDC) $(foreach part,func shift common scan period,constraints/isernia_$(part).sdc))
RTL       := $(shell python3 -c 'import json;print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
export LEVEL

STAMP       := scripts/stamp.sh

.PHONY: all help
all: gds

help:
	@echo "make test      the checks that CI runs"
	@echo "make place     synthesis, floorplan, grid and global placement"
	@echo "make signoff   the whole flow to GDS, the hand-off views, the sign-off run and the project's checks"
	@echo "                LEVEL=isernia_1200 or LEVEL=isernia_compact selects another level"
	@echo "make model     the protocol models (not part of CI)"

# content stamps: a stage reruns when the content of its inputs changes
$(BUILD)/stamps/%.sha: FORCE
	@$(STAMP) $@ $(STAMP_FILES_$*)
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/readback.mk
include scripts/pins.mk
include tools/sim.mk
include scripts/checks.mk

STAMP_FILES_place += flow/regions.tcl flow/spares_place.tcl

# sign-off runs; each partial run gets its own folder, since a run empties it
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# extra options of the whole run, for example --record or --release
SIGNOFF_ARGS   ?=
CI_CHECKS      := lock,design,bench,mutants,coverage

.PHONY: test check-function early signoff signoff-run check-scan-shift-final model

test:
	LOG_DIR=$(BUILD)/logs scripts/run_tests.sh check-function check-reset-x check-reset-x-bad check-cut-batch \
		check-cut-batch-bad check-reset-edges check-reset-edges-bad place equiv mutant-equiv-check early \
		check-floorplan check-scan-shift check-scan-shift-bad check-pins-placed check-pins-placed-bad \
		check-layout-targets-bad grade-function grade-early grade-cut-batch grade-reset-edges grade-pins \
		compact-function compact-early compact-floorplan compact-pins

# The speed grade shares the RTL and the bench, so CI runs its bench at the
# grade's period and its early check on its synthesized netlist.
.PHONY: grade-function grade-early grade-cut-batch grade-reset-edges early-synth
grade-function:
	$(MAKE) --no-print-directory LEVEL=isernia_1200 check-function CI_CHECKS=lock,design,bench

grade-early:
	$(MAKE) --no-print-directory LEVEL=isernia_1200 early-synth

grade-cut-batch:
	$(MAKE) --no-print-directory LEVEL=isernia_1200 check-cut-batch

grade-reset-edges:
	$(MAKE) --no-print-directory LEVEL=isernia_1200 check-reset-edges check-reset-edges-bad

# The compact derivative runs the bench through its own design file, its
# early check on the placed block, and the floorplan and scan targets.
.PHONY: compact-function compact-early compact-floorplan
compact-function:
	$(MAKE) --no-print-directory LEVEL=isernia_compact check-function CI_CHECKS=lock,design

compact-early:
	$(MAKE) --no-print-directory LEVEL=isernia_compact early

compact-floorplan:
	$(MAKE) --no-print-directory LEVEL=isernia_compact check-floorplan

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/early

check-function: $(KIT_FILES)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function

early: $(BUILD)/layout/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/early

# The whole flow to GDS and the views, the sign-off run, and the project's own
# checks, each check that is written here also run on a bad input.
SIGNOFF_STEPS := signoff-run check-reset-x check-cut-batch check-cut-batch-bad check-reset-edges \
	check-reset-edges-bad check-scan-shift-final \
	check-layout-targets hold-wire-share check-pins-final check-pins-final-bad views check-pins-abstract \
	check-pins-abstract-bad model-compare model-compare-bad views-readback-bad pictures

signoff:
	LOG_DIR=$(BUILD)/logs scripts/run_tests.sh $(SIGNOFF_STEPS)

# the frozen check of pins and outline starts from the pin table as a DEF
signoff-run: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(PIN_START)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# pictures of the routed block: macros, cells and pin edges for the README, and the M6 and M7 wiring
.PHONY: pictures
pictures: $(LAYOUT)/final.png $(LAYOUT)/grid.png $(LAYOUT)/spares.png

$(LAYOUT)/final.png: $(FINAL_DEF) flow/picture_block.py
	klayout -zz -r flow/picture_block.py -rd def_file=$(FINAL_DEF) -rd out_file=$@ -rd width=640 \
		-rd lefs="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd macros="$(MACRO_MASTERS)" \
		-rd skip="$(FILL_CELLS) $(TAP_CELL)" -rd pin_layers="$(SIDE_PIN_LAYER) $(SOUTH_PIN_LAYER)" \
		> $(LAYOUT)/final_picture.log 2>&1 || { tail -n 20 $(LAYOUT)/final_picture.log; exit 1; }
	test -s $@

# the spare clusters marked, with the ring reset synchronizer's two flip-flops
$(LAYOUT)/spares.png: $(FINAL_DEF) flow/picture_block.py
	klayout -zz -r flow/picture_block.py -rd def_file=$(FINAL_DEF) -rd out_file=$@ -rd width=640 \
		-rd lefs="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd macros="$(MACRO_MASTERS)" \
		-rd skip="$(FILL_CELLS) $(TAP_CELL)" -rd pin_layers="$(SIDE_PIN_LAYER) $(SOUTH_PIN_LAYER)" \
		-rd marked="spare_* u_ring_active_sync.*" \
		> $(LAYOUT)/spares_picture.log 2>&1 || { tail -n 20 $(LAYOUT)/spares_picture.log; exit 1; }
	test -s $@

# The grid picture is 800 pixels wide, because OpenROAD leaves out cells less than a pixel high.
$(LAYOUT)/grid.png: $(FINAL_DEF) flow/picture.tcl
	PLACED_DEF=$(FINAL_DEF) PLACED_IMAGE=$@ PICTURE_LAYERS="M6 M7" PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT)/grid_picture.log 2>&1
	test -s $@

# congestion map of the placement: OpenROAD's global router on the placed
# block with the flow's layers and adjustment, drawn as its heat map
.PHONY: congestion-map
congestion-map: $(LAYOUT)/congestion.png

$(LAYOUT)/congestion.png: $(PLACED_DEF) flow/congestion_map.tcl $(KIT_ROUTE)
	PLACED_DEF=$(PLACED_DEF) CONGESTION_IMAGE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/congestion_map.tcl > $(LAYOUT)/congestion_map.log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/congestion_map.log; exit 1; }
	test -s $@

check-scan-shift-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

model:
	python3 model/isernia_model.py selftest
	python3 model/isernia_model.py table
	BUILD=$(BUILD) model/run_models.sh
