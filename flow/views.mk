# hand-off views of the routed block, and the timing model against the
# block's own timing; kept apart from the layout stages, whose stamps would
# otherwise follow every change made here

VIEWS       := $(BUILD)/views
VIEWS_LIMIT := 20m

.PHONY: views

# each timing view in a session of its own
# The typical corner serves the Liberty model only, since sign-off times the
# slow and fast corners.
TYPICAL_LIBS := $(subst _SS_nldm_,_TT_nldm_,$(SLOW_LIBS))
VIEW_CORNERS := slow typical fast
export TYPICAL_LIBS

VIEW_FILES := $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/$(LEVEL)_$(mode)_$(corner).sdc) \
		$(VIEWS)/readback_$(mode)/sdc_readback.txt)

views: $(VIEW_FILES)

STAMP_FILES_views = flow/views.tcl flow/views.mk flow/constant_slews.tcl $(CONSTRAINT_FILES) \
	$(FINAL_DB) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS) $(KIT_RC) $(KIT_RCX)
$(BUILD)/stamps/views.sha: $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS)

$(VIEWS)/$(LEVEL).gds: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $@

$(VIEWS)/$(LEVEL).v: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEWS)
	cp $(FINAL_NETLIST) $@

$(VIEWS)/$(LEVEL).lef: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEWS)
	VIEW=abstract VIEWS=$(VIEWS) $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 | tee $(VIEWS)/abstract.log \
		|| { rm -f $@; exit 1; }

# slews behind inputs held constant, as the sign-off timer reads them; kept
# once made, like the models that read them
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/constant_slews_$(corner).tcl)
$(VIEWS)/constant_slews_%.tcl: $(BUILD)/stamps/views.sha flow/constant_slews.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* CONSTANT_SLEWS=$@ $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) timeout $(VIEWS_LIMIT) \
		sta -no_init -no_splash -threads $(THREADS) -exit flow/constant_slews.tcl > $(VIEWS)/constant_slews_$*.log 2>&1 \
		|| { grep '^constant-slews' $(VIEWS)/constant_slews_$*.log >&2; rm -f $@; exit 1; }
	grep '^constant-slews' $(VIEWS)/constant_slews_$*.log

$(VIEWS)/raw/$(LEVEL)_%.lib $(VIEWS)/$(LEVEL)_%.spef: $(BUILD)/stamps/views.sha $(VIEWS)/constant_slews_%.tcl
	mkdir -p $(VIEWS)
	VIEW=timing VIEW_CORNER=$* VIEWS=$(VIEWS) $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 | tee $(VIEWS)/timing_$*.log \
		|| { rm -f $(VIEWS)/raw/$(LEVEL)_$*.lib $(VIEWS)/$(LEVEL)_$*.spef; exit 1; }

# each port's wire timed behind the constraints' driver and from an ideal
# edge, and the model's arcs given the difference where that is optimistic
PORT_WIRES_RUN = VIEW_CORNER=$(1) PORT_WIRE_SIDE=$(2) PORT_SLEWS=$(3) PORT_FIGURES=$(4) \
	$(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) timeout $(VIEWS_LIMIT) \
	sta -no_init -no_splash -threads $(THREADS) -exit flow/port_wires.tcl > $(basename $(4)).log 2>&1 \
	|| { grep '^port-wires' $(basename $(4)).log >&2; rm -f $(4); exit 1; }; \
	grep '^port-wires' $(basename $(4)).log

# the models as the timer wrote them are kept for the comparison's bad case
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/raw/$(LEVEL)_$(corner).lib $(VIEWS)/port_wires/driven_$(corner).txt \
	$(VIEWS)/port_wires/ideal_$(corner).txt)
$(VIEWS)/port_wires/driven_%.txt: $(BUILD)/stamps/views.sha flow/port_wires.tcl
	mkdir -p $(VIEWS)/port_wires
	$(call PORT_WIRES_RUN,$*,driven,$(VIEWS)/port_wires/slews_$*.tcl,$@)

$(VIEWS)/port_wires/ideal_%.txt: $(VIEWS)/port_wires/driven_%.txt
	$(call PORT_WIRES_RUN,$*,ideal,$(VIEWS)/port_wires/slews_$*.tcl,$@)

$(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/raw/$(LEVEL)_%.lib $(VIEWS)/port_wires/driven_%.txt $(VIEWS)/port_wires/ideal_%.txt \
		flow/model_ports.py
	python3 flow/model_ports.py $(wordlist 1,3,$^) $@ $(VIEWS)/port_wires_$*.txt || { rm -f $@; exit 1; }

# Constraints of each mode for each sign-off corner, written by the sign-off
# timer (flow/export_sdc.tcl), and read back against the level's own
EXPORT_SDC_RUN = EXPORT_CORNER=$(1) VIEW_SDC=$(2) EXPORT_FILE=$(3) $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) \
	timeout $(VIEWS_LIMIT) sta -no_init -no_splash -threads $(THREADS) -exit flow/export_sdc.tcl \
	> $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log >&2; rm -f $(3); exit 1; }; \
	grep '^export-sdc' $(basename $(3)).log

$(VIEWS)/$(LEVEL)_func_%.sdc: $(BUILD)/stamps/views.sha flow/export_sdc.tcl
	mkdir -p $(VIEWS)
	$(call EXPORT_SDC_RUN,$*,$(FUNC_SDC),$@)

$(VIEWS)/$(LEVEL)_shift_%.sdc: $(BUILD)/stamps/views.sha flow/export_sdc.tcl
	mkdir -p $(VIEWS)
	$(call EXPORT_SDC_RUN,$*,$(SHIFT_SDC),$@)

$(VIEWS)/readback_func/sdc_readback.txt: $(VIEWS)/$(LEVEL)_func_slow.sdc $(VIEWS)/$(LEVEL)_func_fast.sdc \
		scripts/sdc_readback.tcl
	mkdir -p $(dir $@)
	$(call sdc_readback,$(FINAL_NETLIST),$(FINAL_SPEF),$(FUNC_SDC),$(VIEWS)/$(LEVEL)_func,$(dir $@))

$(VIEWS)/readback_shift/sdc_readback.txt: $(VIEWS)/$(LEVEL)_shift_slow.sdc $(VIEWS)/$(LEVEL)_shift_fast.sdc \
		scripts/sdc_readback.tcl
	mkdir -p $(dir $@)
	$(call sdc_readback,$(FINAL_NETLIST),$(FINAL_SPEF),$(SHIFT_SDC),$(VIEWS)/$(LEVEL)_shift,$(dir $@))

# The read-back must fail on copies of the func export that lack the bound on
# the req crossing or the ring clock.
.PHONY: views-readback-bad
views-readback-bad: $(VIEWS)/$(LEVEL)_func_slow.sdc $(VIEWS)/$(LEVEL)_func_fast.sdc scripts/sdc_readback.tcl \
		tests/cases/sdc_drop.py
	$(call sdc_readback_bad,$(FINAL_NETLIST),$(FINAL_SPEF),$(FUNC_SDC),$(VIEWS)/$(LEVEL)_func,$(VIEWS)/readback_bad)

# Liberty model of each corner against the flat timing of the routed block
MODEL_COMPARE := $(VIEWS)/model_compare.txt

.PHONY: model-compare
model-compare: $(MODEL_COMPARE)

$(VIEWS)/model_compare_%.txt: $(VIEWS)/$(LEVEL)_%.lib scripts/compare_model.tcl $(FINAL_NETLIST) $(FINAL_SPEF) \
		$(CONSTRAINT_FILES)
	MODEL_CORNER=$* MODEL_LIB=$< COMPARE_TABLE=$@ $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) timeout $(VIEWS_LIMIT) \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_model.tcl > $(VIEWS)/model_compare_$*.log 2>&1 \
		|| { grep '^model-compare' $(VIEWS)/model_compare_$*.log >&2; rm -f $@; exit 1; }

$(MODEL_COMPARE): $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/model_compare_$(corner).txt)
	cat $^ > $@
	cat $@

# The comparison must fail on a model whose m_result_tvalid delays are 3 ps
# short at the slow corner, which makes that arc optimistic.
.PHONY: model-compare-bad
model-compare-bad: $(VIEWS)/$(LEVEL)_slow.lib scripts/compare_model.tcl tests/cases/model_optimistic.py
	mkdir -p $(VIEWS)/bad
	python3 tests/cases/model_optimistic.py $< $(VIEWS)/bad/$(LEVEL)_slow.lib m_result_tvalid 3
	scripts/verdict.sh --bad model-compare $(VIEWS)/bad/model_compare.log \
		"MODEL_CORNER=slow MODEL_LIB=$(VIEWS)/bad/$(LEVEL)_slow.lib COMPARE_TABLE=$(VIEWS)/bad/model_compare.txt \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_model.tcl"
	grep -q '^model-compare: the model is .* optimistic in result out max at m_result_tvalid' $(VIEWS)/bad/model_compare.log

# The comparison must fail on the model as the timer wrote it, from an ideal
# edge at each pin, where a port's wire is long (the speed grade's
# s_build_tdata[23]).
.PHONY: model-compare-raw-bad
model-compare-raw-bad: $(VIEWS)/raw/$(LEVEL)_slow.lib scripts/compare_model.tcl
	mkdir -p $(VIEWS)/raw
	scripts/verdict.sh --bad model-compare $(VIEWS)/raw/model_compare.log \
		"MODEL_CORNER=slow MODEL_LIB=$< COMPARE_TABLE=$(VIEWS)/raw/model_compare.txt \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_model.tcl"
	grep '^model-compare: the model is .* optimistic' $(VIEWS)/raw/model_compare.log
