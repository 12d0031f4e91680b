# hand-off views of release 1.2's change, kept apart from the change's layout
# stages, whose stamps follow flow/change.mk

# The hand-off views of release 1.2, and the timing model against the block,
# with the scripts of release 1.1's views. They are written from the
# change's own files, so that no stage of release 1.1 or of the base is
# asked for again.
CHANGE_VIEWS      := $(CHANGE_DIR)/views
CHANGE_VIEW_ENV   := FINAL_DB=$(CHANGE_DB) FINAL_SPEF=$(CHANGE_SPEF) FINAL_NETLIST=$(CHANGE_NETLIST) \
	FLOW_SDC=$(ECO_FUNC_SDC) VIEWS=$(CHANGE_VIEWS)
CHANGE_VIEW_FILES := $(CHANGE_VIEWS)/$(LEVEL).gds $(CHANGE_VIEWS)/$(LEVEL).v $(CHANGE_VIEWS)/$(LEVEL).lef \
	$(foreach corner,$(VIEW_CORNERS),$(CHANGE_VIEWS)/$(LEVEL)_$(corner).lib) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(CHANGE_VIEWS)/$(LEVEL)_$(mode)_$(corner).sdc) \
		$(CHANGE_VIEWS)/readback_$(mode)/sdc_readback.txt)

change-views: $(CHANGE_VIEW_FILES) $(CHANGE_VIEWS)/model_compare.txt

$(CHANGE_VIEWS)/$(LEVEL).gds: $(CHANGE_GDS)
	mkdir -p $(CHANGE_VIEWS)
	cp $< $@

$(CHANGE_VIEWS)/$(LEVEL).v: $(CHANGE_NETLIST)
	mkdir -p $(CHANGE_VIEWS)
	cp $< $@

$(CHANGE_VIEWS)/$(LEVEL).lef: $(CHANGE_DB) flow/views.tcl
	mkdir -p $(CHANGE_VIEWS)
	$(CHANGE_VIEW_ENV) VIEW=abstract $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 | tee $(CHANGE_VIEWS)/abstract.log \
		|| { rm -f $@; exit 1; }

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(CHANGE_VIEWS)/constant_slews_$(corner).tcl)
$(CHANGE_VIEWS)/constant_slews_%.tcl: $(CHANGE_NETLIST) $(CHANGE_SPEF) flow/constant_slews.tcl $(CONSTRAINT_FILES)
	mkdir -p $(CHANGE_VIEWS)
	$(CHANGE_VIEW_ENV) VIEW_CORNER=$* CONSTANT_SLEWS=$@ $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) timeout $(VIEWS_LIMIT) \
		sta -no_init -no_splash -threads $(THREADS) -exit flow/constant_slews.tcl > $(CHANGE_VIEWS)/constant_slews_$*.log 2>&1 \
		|| { grep '^constant-slews' $(CHANGE_VIEWS)/constant_slews_$*.log >&2; rm -f $@; exit 1; }
	grep '^constant-slews' $(CHANGE_VIEWS)/constant_slews_$*.log

$(CHANGE_VIEWS)/raw/$(LEVEL)_%.lib: $(CHANGE_DB) $(CHANGE_SPEF) flow/views.tcl $(CHANGE_VIEWS)/constant_slews_%.tcl
	mkdir -p $(CHANGE_VIEWS)
	$(CHANGE_VIEW_ENV) VIEW=timing VIEW_CORNER=$* $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 \
		| tee $(CHANGE_VIEWS)/timing_$*.log || { rm -f $@ $(CHANGE_VIEWS)/$(LEVEL)_$*.spef; exit 1; }

# the models as the timer wrote them are kept for the comparison's bad case
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(CHANGE_VIEWS)/raw/$(LEVEL)_$(corner).lib $(CHANGE_VIEWS)/port_wires/driven_$(corner).txt \
	$(CHANGE_VIEWS)/port_wires/ideal_$(corner).txt)
$(CHANGE_VIEWS)/port_wires/driven_%.txt: $(CHANGE_NETLIST) $(CHANGE_SPEF) flow/port_wires.tcl $(CONSTRAINT_FILES) \
		$(ECO_FUNC_SDC) constraints/isernia_eco.sdc
	mkdir -p $(CHANGE_VIEWS)/port_wires
	$(CHANGE_VIEW_ENV) $(call PORT_WIRES_RUN,$*,driven,$(CHANGE_VIEWS)/port_wires/slews_$*.tcl,$@)

$(CHANGE_VIEWS)/port_wires/ideal_%.txt: $(CHANGE_VIEWS)/port_wires/driven_%.txt
	$(CHANGE_VIEW_ENV) $(call PORT_WIRES_RUN,$*,ideal,$(CHANGE_VIEWS)/port_wires/slews_$*.tcl,$@)

$(CHANGE_VIEWS)/$(LEVEL)_%.lib: $(CHANGE_VIEWS)/raw/$(LEVEL)_%.lib $(CHANGE_VIEWS)/port_wires/driven_%.txt \
		$(CHANGE_VIEWS)/port_wires/ideal_%.txt flow/model_ports.py
	python3 flow/model_ports.py $(wordlist 1,3,$^) $@ $(CHANGE_VIEWS)/port_wires_$*.txt || { rm -f $@; exit 1; }

$(CHANGE_VIEWS)/$(LEVEL)_func_%.sdc: $(CHANGE_NETLIST) $(CHANGE_SPEF) flow/export_sdc.tcl $(CONSTRAINT_FILES) \
		$(ECO_FUNC_SDC) constraints/isernia_eco.sdc
	mkdir -p $(CHANGE_VIEWS)
	$(CHANGE_VIEW_ENV) $(call EXPORT_SDC_RUN,$*,$(ECO_FUNC_SDC),$@)

$(CHANGE_VIEWS)/$(LEVEL)_shift_%.sdc: $(CHANGE_NETLIST) $(CHANGE_SPEF) flow/export_sdc.tcl $(CONSTRAINT_FILES) \
		$(ECO_SHIFT_SDC) constraints/isernia_eco.sdc
	mkdir -p $(CHANGE_VIEWS)
	$(CHANGE_VIEW_ENV) $(call EXPORT_SDC_RUN,$*,$(ECO_SHIFT_SDC),$@)

$(CHANGE_VIEWS)/readback_func/sdc_readback.txt: $(CHANGE_VIEWS)/$(LEVEL)_func_slow.sdc \
		$(CHANGE_VIEWS)/$(LEVEL)_func_fast.sdc scripts/sdc_readback.tcl
	mkdir -p $(dir $@)
	$(call sdc_readback,$(CHANGE_NETLIST),$(CHANGE_SPEF),$(ECO_FUNC_SDC),$(CHANGE_VIEWS)/$(LEVEL)_func,$(dir $@))

$(CHANGE_VIEWS)/readback_shift/sdc_readback.txt: $(CHANGE_VIEWS)/$(LEVEL)_shift_slow.sdc \
		$(CHANGE_VIEWS)/$(LEVEL)_shift_fast.sdc scripts/sdc_readback.tcl
	mkdir -p $(dir $@)
	$(call sdc_readback,$(CHANGE_NETLIST),$(CHANGE_SPEF),$(ECO_SHIFT_SDC),$(CHANGE_VIEWS)/$(LEVEL)_shift,$(dir $@))

.PHONY: change-views-readback-bad
change-views-readback-bad: $(CHANGE_VIEWS)/$(LEVEL)_func_slow.sdc $(CHANGE_VIEWS)/$(LEVEL)_func_fast.sdc \
		scripts/sdc_readback.tcl tests/cases/sdc_drop.py
	$(call sdc_readback_bad,$(CHANGE_NETLIST),$(CHANGE_SPEF),$(ECO_FUNC_SDC),$(CHANGE_VIEWS)/$(LEVEL)_func,$(CHANGE_VIEWS)/readback_bad)

$(CHANGE_VIEWS)/model_compare_%.txt: $(CHANGE_VIEWS)/$(LEVEL)_%.lib scripts/compare_model.tcl $(CHANGE_NETLIST) $(CHANGE_SPEF)
	$(CHANGE_VIEW_ENV) MODEL_CORNER=$* MODEL_LIB=$< COMPARE_TABLE=$@ $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) \
		timeout $(VIEWS_LIMIT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_model.tcl \
		> $(CHANGE_VIEWS)/model_compare_$*.log 2>&1 \
		|| { grep '^model-compare' $(CHANGE_VIEWS)/model_compare_$*.log >&2; rm -f $@; exit 1; }

$(CHANGE_VIEWS)/model_compare.txt: $(foreach corner,$(VIEW_CORNERS),$(CHANGE_VIEWS)/model_compare_$(corner).txt)
	cat $^ > $@
	cat $@

# the model as the timer wrote it must fail the comparison where a port's
# wire is long
.PHONY: change-model-compare-raw-bad
change-model-compare-raw-bad: $(CHANGE_VIEWS)/raw/$(LEVEL)_slow.lib scripts/compare_model.tcl
	scripts/verdict.sh --bad model-compare $(CHANGE_VIEWS)/raw/model_compare.log \
		"$(CHANGE_VIEW_ENV) MODEL_CORNER=slow MODEL_LIB=$< COMPARE_TABLE=$(CHANGE_VIEWS)/raw/model_compare.txt \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_model.tcl"
	grep '^model-compare: the model is .* optimistic' $(CHANGE_VIEWS)/raw/model_compare.log
