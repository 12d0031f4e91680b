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
	$(foreach mode,func shift,$(VIEWS)/$(LEVEL)_$(mode).sdc)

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

$(VIEWS)/$(LEVEL)_%.lib $(VIEWS)/$(LEVEL)_%.spef: $(BUILD)/stamps/views.sha $(VIEWS)/constant_slews_%.tcl
	mkdir -p $(VIEWS)
	VIEW=timing VIEW_CORNER=$* VIEWS=$(VIEWS) $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 | tee $(VIEWS)/timing_$*.log \
		|| { rm -f $(VIEWS)/$(LEVEL)_$*.lib $(VIEWS)/$(LEVEL)_$*.spef; exit 1; }

$(VIEWS)/$(LEVEL)_%.sdc: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEWS)
	VIEW=constraints VIEW_MODE=$* VIEW_SDC=constraints/$(LEVEL)_$*.sdc VIEWS=$(VIEWS) \
		$(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 | tee $(VIEWS)/sdc_$*.log || { rm -f $@; exit 1; }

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
