# pin positions and outline of each level against its committed pin table

PIN_DIR   ?= $(BUILD)/pins
PIN_START := $(PIN_DIR)/start.def

# the start of the sign-off command's frozen check: the table as a DEF, read
# back against the table before it is used
$(PIN_START): $(PIN_TABLE) scripts/pin_table.py scripts/pin_compare.py
	mkdir -p $(PIN_DIR)
	python3 scripts/pin_table.py --start $(PIN_TABLE) isernia $(SITE) $(TAP_CELL) $@ $(CELL_LEFS)
	python3 scripts/pin_compare.py $(PIN_TABLE) $@ || { rm -f $@; exit 1; }

.PHONY: pins-start
pins-start: $(PIN_START)

# $(call pin_compare,LAYOUT,LOG) in a recipe compares a DEF or LEF with the table
pin_compare = scripts/verdict.sh pin-compare $(2) "python3 scripts/pin_compare.py $(PIN_TABLE) $(1)"

# A copy of a real layout or abstract with one fault must fail on exactly that
# fault: $(call pin_fault,FAULT,SOURCE,COPY,ARGUMENTS,LINE) in a recipe.
define pin_fault
scripts/verdict.sh --bad pin-compare $(basename $(3)).log \
	"python3 tests/cases/pin_faults.py $(1) $(2) $(3) $(4) && python3 scripts/pin_compare.py $(PIN_TABLE) $(3)"
grep -qF 'pin-compare: $(5)' $(basename $(3)).log || { echo "pin-compare: $(3) failed, but not on its fault"; exit 1; }
grep -q '^pin-compare: FAIL, 1 difference ' $(basename $(3)).log || { echo "pin-compare: $(3) differs in more than its fault"; exit 1; }
endef

# One M4 pin on the east edge and one M5 pin on the south edge are moved by
# one track of their layer.
PIN_EAST  ?= m_result_tdata[0]
PIN_SOUTH ?= ring_in_valid

# every fault of a DEF: source DEF, folder of the copies
define pin_def_faults
mkdir -p $(2)
$(call pin_fault,east,$(1),$(2)/east.def,'$(PIN_EAST)' $(KIT_TRACKS),$(PIN_EAST) is M4 )
$(call pin_fault,south,$(1),$(2)/south.def,'$(PIN_SOUTH)' $(KIT_TRACKS),$(PIN_SOUTH) is M5 )
$(call pin_fault,die,$(1),$(2)/die.def,,die is )
$(call pin_fault,core,$(1),$(2)/core.def,,core is )
endef

# the placed DEF, in CI
.PHONY: check-pins-placed check-pins-placed-bad
check-pins-placed: $(PLACED_DEF) $(PIN_TABLE)
	$(call pin_compare,$(PLACED_DEF),$(PIN_DIR)/placed.log)

check-pins-placed-bad: $(PLACED_DEF) $(PIN_TABLE) $(KIT_TRACKS)
	$(call pin_def_faults,$(PLACED_DEF),$(PIN_DIR)/placed_bad)

# the routed DEF and the abstract, in sign-off
.PHONY: check-pins-final check-pins-final-bad check-pins-abstract check-pins-abstract-bad
check-pins-final: $(FINAL_DEF) $(PIN_TABLE)
	$(call pin_compare,$(FINAL_DEF),$(PIN_DIR)/final.log)

check-pins-final-bad: $(FINAL_DEF) $(PIN_TABLE) $(KIT_TRACKS)
	$(call pin_def_faults,$(FINAL_DEF),$(PIN_DIR)/final_bad)

check-pins-abstract: $(VIEWS)/$(LEVEL).lef $(PIN_TABLE)
	$(call pin_compare,$(VIEWS)/$(LEVEL).lef,$(PIN_DIR)/abstract.log)

check-pins-abstract-bad: $(VIEWS)/$(LEVEL).lef $(PIN_TABLE) $(KIT_TRACKS)
	mkdir -p $(PIN_DIR)/abstract_bad
	$(call pin_fault,east,$<,$(PIN_DIR)/abstract_bad/east.lef,'$(PIN_EAST)' $(KIT_TRACKS),$(PIN_EAST) is M4 )
	$(call pin_fault,south,$<,$(PIN_DIR)/abstract_bad/south.lef,'$(PIN_SOUTH)' $(KIT_TRACKS),$(PIN_SOUTH) is M5 )
	$(call pin_fault,die,$<,$(PIN_DIR)/abstract_bad/die.lef,,size is )

# the placed DEF of the other two levels, for CI
.PHONY: grade-pins compact-pins
grade-pins:
	$(MAKE) --no-print-directory LEVEL=isernia_1200 check-pins-placed

compact-pins:
	$(MAKE) --no-print-directory LEVEL=isernia_compact check-pins-placed

# The tables are written once, from release 1.4's routed DEFs, and committed.
# To write them again: make pin-tables PIN_SOURCE=FOLDER, where FOLDER holds
# LEVEL.def of each level, built from the release's own commit.
PIN_SOURCE  ?=
PIN_RELEASE ?= release 1.4
PIN_COMMIT  ?= cb841d4
PIN_LEVELS  := isernia isernia_1200 isernia_compact
PIN_TABLES  ?= flow/pins

.PHONY: pin-tables
pin-tables:
	test -n "$(PIN_SOURCE)" || { echo "pin-tables: PIN_SOURCE must name a folder with LEVEL.def of each level"; exit 1; }
	$(foreach level,$(PIN_LEVELS),python3 scripts/pin_table.py $(PIN_SOURCE)/$(level).def $(PIN_TABLES)/$(level).txt \
		"$(PIN_RELEASE) of $(level) (commit $(PIN_COMMIT)), from its routed DEF" && ) true
