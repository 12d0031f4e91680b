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
TIMER_RUN     = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) timeout $(VIEWS_LIMIT) \
	sta -no_init -no_splash -threads $(THREADS) -exit

# Timing models of both modes. The func model keeps its released name
# (isernia_slow.lib) and the shift model carries its mode (isernia_shift_slow.lib),
# so the stem of every model file, slow or shift_slow, gives its mode and corner.
MODEL_STEMS  := $(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))
model_mode    = $(if $(filter shift_%,$(1)),shift,func)
model_corner  = $(patsubst shift_%,%,$(1))
model_env     = VIEW_MODE=$(call model_mode,$(1)) VIEW_CORNER=$(call model_corner,$(1)) \
	VIEW_SDC=$(if $(filter shift_%,$(1)),$(SHIFT_SDC),$(FUNC_SDC)) \
	VIEW_SPEF=$(VIEWS)/$(LEVEL)_$(call model_corner,$(1)).spef

# Every timing of the views reads the parasitics extracted here from the
# final database, which are handed off. The layout's final SPEF is extracted
# in the finishing session and can differ from them.
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef)

VIEW_FILES := $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v \
	$(VIEW_SPEFS) $(foreach stem,$(MODEL_STEMS),$(VIEWS)/$(LEVEL)_$(stem).lib) \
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

# parasitics of each corner, which the models of both modes read
$(VIEWS)/$(LEVEL)_%.spef: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEWS)
	VIEW=parasitics VIEW_CORNER=$* VIEWS=$(VIEWS) $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 \
		| tee $(VIEWS)/parasitics_$*.log || { rm -f $@; exit 1; }

# slews behind inputs held constant, as the sign-off timer reads them; kept
# once made, like the models that read them
.SECONDARY: $(foreach stem,$(MODEL_STEMS),$(VIEWS)/constant_slews_$(stem).tcl)
$(VIEWS)/constant_slews_%.tcl: $(BUILD)/stamps/views.sha flow/constant_slews.tcl $(VIEW_SPEFS)
	mkdir -p $(VIEWS)
	$(call model_env,$*) CONSTANT_SLEWS=$@ $(TIMER_RUN) flow/constant_slews.tcl > $(VIEWS)/constant_slews_$*.log 2>&1 \
		|| { grep '^constant-slews' $(VIEWS)/constant_slews_$*.log >&2; rm -f $@; exit 1; }
	grep '^constant-slews' $(VIEWS)/constant_slews_$*.log

# the model of one mode and corner as the timer writes it, from ideal edges
MODEL_SESSION = mkdir -p $(VIEWS)/raw; \
	VIEW=timing $(call model_env,$(1)) VIEWS=$(VIEWS) $(call stage_run,$(VIEWS_LIMIT)) flow/views.tcl 2>&1 \
	| tee $(VIEWS)/timing_$(1).log || { rm -f $@; exit 1; }

FUNC_RAW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/raw/$(LEVEL)_$(corner).lib)
SHIFT_RAW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/raw/$(LEVEL)_shift_$(corner).lib)

$(FUNC_RAW_MODELS): $(VIEWS)/raw/$(LEVEL)_%.lib: $(VIEWS)/$(LEVEL)_%.spef $(VIEWS)/constant_slews_%.tcl
	$(call MODEL_SESSION,$*)

$(SHIFT_RAW_MODELS): $(VIEWS)/raw/$(LEVEL)_shift_%.lib: $(VIEWS)/$(LEVEL)_%.spef $(VIEWS)/constant_slews_shift_%.tcl
	$(call MODEL_SESSION,shift_$*)

# each port's wire timed behind the constraints' driver and from an ideal
# edge, and the model's arcs given the difference where that is optimistic
PORT_WIRES_RUN = $(call model_env,$(1)) PORT_WIRE_SIDE=$(2) PORT_SLEWS=$(3) PORT_FIGURES=$(4) \
	$(TIMER_RUN) flow/port_wires.tcl > $(basename $(4)).log 2>&1 \
	|| { grep '^port-wires' $(basename $(4)).log >&2; rm -f $(4); exit 1; }; \
	grep '^port-wires' $(basename $(4)).log

# the models as the timer wrote them are kept in raw/
.SECONDARY: $(FUNC_RAW_MODELS) $(SHIFT_RAW_MODELS) \
	$(foreach stem,$(MODEL_STEMS),$(VIEWS)/port_wires/driven_$(stem).txt $(VIEWS)/port_wires/ideal_$(stem).txt)
$(VIEWS)/port_wires/driven_%.txt: $(BUILD)/stamps/views.sha flow/port_wires.tcl $(VIEW_SPEFS)
	mkdir -p $(VIEWS)/port_wires
	$(call PORT_WIRES_RUN,$*,driven,$(VIEWS)/port_wires/slews_$*.tcl,$@)

$(VIEWS)/port_wires/ideal_%.txt: $(VIEWS)/port_wires/driven_%.txt
	$(call PORT_WIRES_RUN,$*,ideal,$(VIEWS)/port_wires/slews_$*.tcl,$@)

$(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/raw/$(LEVEL)_%.lib $(VIEWS)/port_wires/driven_%.txt $(VIEWS)/port_wires/ideal_%.txt \
		flow/model_ports.py
	python3 flow/model_ports.py $(wordlist 1,3,$^) $@ $(VIEWS)/port_wires_$*.txt || { rm -f $@; exit 1; }

# Constraints of each mode for each sign-off corner, written by the sign-off
# timer (flow/export_sdc.tcl), and read back against the level's own
EXPORT_SDC_RUN = EXPORT_CORNER=$(1) VIEW_SDC=$(2) EXPORT_FILE=$(3) VIEW_SPEF=$(VIEWS)/$(LEVEL)_$(1).spef \
	$(TIMER_RUN) flow/export_sdc.tcl \
	> $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log >&2; rm -f $(3); exit 1; }; \
	grep '^export-sdc' $(basename $(3)).log

$(VIEWS)/$(LEVEL)_func_%.sdc: $(BUILD)/stamps/views.sha flow/export_sdc.tcl $(VIEWS)/$(LEVEL)_%.spef
	mkdir -p $(VIEWS)
	$(call EXPORT_SDC_RUN,$*,$(FUNC_SDC),$@)

$(VIEWS)/$(LEVEL)_shift_%.sdc: $(BUILD)/stamps/views.sha flow/export_sdc.tcl $(VIEWS)/$(LEVEL)_%.spef
	mkdir -p $(VIEWS)
	$(call EXPORT_SDC_RUN,$*,$(SHIFT_SDC),$@)

$(VIEWS)/readback_func/sdc_readback.txt: $(VIEWS)/$(LEVEL)_func_slow.sdc $(VIEWS)/$(LEVEL)_func_fast.sdc \
		scripts/sdc_readback.tcl
	mkdir -p $(dir $@)
	$(call sdc_readback,$(FINAL_NETLIST),$(VIEWS)/$(LEVEL)_%.spef,$(FUNC_SDC),$(VIEWS)/$(LEVEL)_func,$(dir $@))

$(VIEWS)/readback_shift/sdc_readback.txt: $(VIEWS)/$(LEVEL)_shift_slow.sdc $(VIEWS)/$(LEVEL)_shift_fast.sdc \
		scripts/sdc_readback.tcl
	mkdir -p $(dir $@)
	$(call sdc_readback,$(FINAL_NETLIST),$(VIEWS)/$(LEVEL)_%.spef,$(SHIFT_SDC),$(VIEWS)/$(LEVEL)_shift,$(dir $@))

# The read-back must fail on copies of the func export that lack the bound on
# the req crossing or the ring clock, and on a copy of the shift export that
# lacks the bound into u_ring_active_sync, which the general bound on
# ring_rst_n hides from the slacks.
.PHONY: views-readback-bad
views-readback-bad: $(foreach mode,func shift,$(VIEWS)/$(LEVEL)_$(mode)_slow.sdc $(VIEWS)/$(LEVEL)_$(mode)_fast.sdc) \
		scripts/sdc_readback.tcl tests/cases/sdc_drop.py
	$(call sdc_readback_bad,$(FINAL_NETLIST),$(VIEWS)/$(LEVEL)_%.spef,$(FUNC_SDC),$(VIEWS)/$(LEVEL)_func,$(VIEWS)/readback_bad)
	$(call sdc_readback_unnamed,$(FINAL_NETLIST),$(VIEWS)/$(LEVEL)_%.spef,$(SHIFT_SDC),$(VIEWS)/$(LEVEL)_shift,$(VIEWS)/readback_bad)

# Liberty model of each mode and corner against the flat timing of the
# routed block in the same mode
MODEL_COMPARE := $(VIEWS)/model_compare.txt
COMPARE_RUN    = $(call model_env,$(1)) MODEL_NAME=$(LEVEL)_$(1) MODEL_LIB=$(2) COMPARE_TABLE=$(3) \
	$(TIMER_RUN) scripts/compare_model.tcl

.PHONY: model-compare
model-compare: $(MODEL_COMPARE)

$(VIEWS)/model_compare_%.txt: $(VIEWS)/$(LEVEL)_%.lib scripts/compare_model.tcl $(FINAL_NETLIST) $(VIEW_SPEFS) \
		$(CONSTRAINT_FILES)
	$(call COMPARE_RUN,$*,$<,$@) > $(VIEWS)/model_compare_$*.log 2>&1 \
		|| { grep '^model-compare' $(VIEWS)/model_compare_$*.log >&2; rm -f $@; exit 1; }
	grep '^model-compare: PASS' $(VIEWS)/model_compare_$*.log

$(MODEL_COMPARE): $(foreach stem,$(MODEL_STEMS),$(VIEWS)/model_compare_$(stem).txt)
	cat $^ > $@
	cat $@

# The comparison must fail on a copy of each mode's slow model in which one
# output's clock-to-output tables are lowered until its latest output is 3 ps
# optimistic: m_result_tvalid in func and scan_out[0] in shift. The lowering
# is taken from the comparison of the model itself, so that it holds at every
# level.
define model_compare_bad
mkdir -p $(VIEWS)/bad
python3 tests/cases/model_optimistic.py $(VIEWS)/$(LEVEL)_$(1).lib $(VIEWS)/bad/$(LEVEL)_$(1).lib '$(2)' 3 \
	$(VIEWS)/model_compare_$(1).log
scripts/verdict.sh --bad model-compare $(VIEWS)/bad/model_compare_$(1).log \
	"$(call COMPARE_RUN,$(1),$(VIEWS)/bad/$(LEVEL)_$(1).lib,$(VIEWS)/bad/model_compare_$(1).txt)"
grep -F 'optimistic in $(3) out max at $(2),' $(VIEWS)/bad/model_compare_$(1).log
endef

.PHONY: model-compare-bad
model-compare-bad: $(VIEWS)/model_compare_slow.txt $(VIEWS)/model_compare_shift_slow.txt scripts/compare_model.tcl \
		tests/cases/model_optimistic.py
	$(call model_compare_bad,slow,m_result_tvalid,result)
	$(call model_compare_bad,shift_slow,scan_out[0],scan)
