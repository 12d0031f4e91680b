# tool commands, and the stages that run them

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_RUN := THREADS=$(THREADS) gatesyn
PNR_RUN   := laypnr -exit -no_splash -threads $(THREADS)
SIM_RUN   := poppy sim --threads $(THREADS)
EQ_RUN    := eqcheck --config

# seven-layer kit
KIT_DIR      := $(BUILD)/kit
KIT_TECH_LEF := $(KIT_DIR)/asap7_tech_m7.lef
KIT_TRACKS   := $(KIT_DIR)/make_tracks.tcl
KIT_ROUTE    := $(KIT_DIR)/route_layers.tcl
KIT_RC       := $(KIT_DIR)/setRC.tcl
KIT_RCX      := $(KIT_DIR)/rcx_patterns.rules
KIT_FILES    := $(KIT_TECH_LEF) $(KIT_TRACKS) $(KIT_ROUTE) $(KIT_RC) $(KIT_RCX)

STAMP_FILES_kit := flow/stack.tcl flow/check_kit.tcl \
	$(PLATFORM_DIR)/config.mk \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	$(PLATFORM_DIR)/fastroute.tcl \
	$(PLATFORM_DIR)/setRC.tcl \
	$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: kit
kit: $(KIT_FILES)

# A failed check removes the files, so that the next make writes them again.
$(KIT_FILES) &: $(BUILD)/stamps/kit.sha
	tclsh flow/stack.tcl $(PLATFORM_DIR) $(KIT_DIR)
	KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) -log $(KIT_DIR)/check.log flow/check_kit.tcl \
		|| { rm -f $(KIT_FILES); exit 1; }

# synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/isernia.v
SYNTH_SDC     := $(FUNC_SDC)

STAMP_FILES_synth := tools/synth.tcl $(DESIGN_FILE) $(RTL) $(CONSTRAINT_FILES)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha $(KIT_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) $(SYNTH_RUN) tools/synth.tcl \
		$(SYNTH_DIR) isernia $(SYNTH_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001\|SDC-002" $(SYNTH_DIR)/synth.log
	! grep -q "SDC-002" $(SYNTH_DIR)/synth.log || { echo "synthesis could not run every constraint"; exit 1; }
	cat $(SYNTH_DIR)/vt.txt

# equivalence of the netlists with the RTL
EQ_DIR    := $(BUILD)/eq
EQ_BUDGET ?= 3600

.PHONY: equiv-synth equiv
equiv-synth: $(EQ_DIR)/synth/pass
equiv: $(EQ_DIR)/placed/pass

$(EQ_DIR)/synth/pass: $(SYNTH_NETLIST) tools/equiv.sh
	RTL="$(RTL)" EQ_RUN="$(EQ_RUN)" THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) tools/equiv.sh $(EQ_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)
	touch $@

# The placed netlist holds the scan chains.
$(EQ_DIR)/placed/pass: $(BUILD)/layout/placed.v $(SYNTH_NETLIST) tools/equiv.sh tools/drop_port.tcl
	RTL="$(RTL)" EQ_RUN="$(EQ_RUN)" THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) tools/equiv.sh $(EQ_DIR)/placed $(BUILD)/layout/placed.v $(SYNTH_DIR) scan
	touch $@
