# exported constraints read back into the sign-off timer with the routed block,
# against the level's own constraints of the same mode; read after
# flow/flow.mk and flow/backend.mk, which export SLOW_LIBS and FAST_LIBS

READBACK_RUN = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS)) sta -no_init -no_splash -threads $(THREADS) \
	-exit scripts/sdc_readback.tcl

# synchronizers whose first stage every mode bounds, and the export must name
READBACK_CROSSINGS ?= u_ring_active_sync u_ring.u_req_sync u_ring.u_ack_sync
export READBACK_CROSSINGS

# one side at one corner: side, corner, constraints, netlist, SPEF, folder
readback_side = READBACK_STEP=$(1) READBACK_CORNER=$(2) READBACK_SDC=$(3) READBACK_NETLIST=$(4) \
	READBACK_SPEF=$(5) READBACK_DIR=$(6) $(READBACK_RUN)

# The exported files of a mode are STEM_slow.sdc and STEM_fast.sdc, and the
# mode is the last word of the stem (isernia_1200_shift).
readback_mode = $(lastword $(subst _, ,$(notdir $(1))))

# every side and corner, then the comparison: netlist, SPEF (a % in its name
# stands for the corner), own SDC, stem of the exported files, folder
readback_command = $(foreach corner,slow fast,\
	$(call readback_side,exported,$(corner),$(4)_$(corner).sdc,$(1),$(subst %,$(corner),$(2)),$(5)) && \
	$(call readback_side,own,$(corner),$(3),$(1),$(subst %,$(corner),$(2)),$(5)) && ) \
	READBACK_STEP=compare READBACK_MODE=$(call readback_mode,$(4)) READBACK_DIR=$(5) $(READBACK_RUN)

# $(call sdc_readback,NETLIST,SPEF,OWN_SDC,EXPORTED_STEM,FOLDER) in a recipe
# writes FOLDER/sdc_readback.txt and prints the verdict line
define sdc_readback
rm -f $(5)/own_slow.txt $(5)/own_fast.txt $(5)/exported_slow.txt $(5)/exported_fast.txt \
	$(5)/sdc_readback.txt $(5)/sdc_readback_failed.txt
scripts/verdict.sh sdc-readback $(5)/sdc_readback.log "$(call readback_command,$(1),$(2),$(3),$(4),$(5))" \
	|| { cat $(5)/sdc_readback_failed.txt 2>/dev/null; exit 1; }
cat $(5)/sdc_readback.txt
endef

# The check must fail on a copy of a real export that lacks the bound on the
# req crossing, whose synchronizer endpoint is then counted in the clk group,
# and on a copy that lacks the ring clock, whose delays can't be read.
READBACK_DROPPED_BOUND ?= u_ring.u_req_sync

define sdc_readback_bad
rm -rf $(5)/no_bound $(5)/no_ring_clk
$(foreach corner,slow fast,python3 tests/cases/sdc_drop.py max_delay $(READBACK_DROPPED_BOUND) $(4)_$(corner).sdc \
	$(5)/no_bound/$(notdir $(4))_$(corner).sdc && ) true
scripts/verdict.sh --bad sdc-readback $(5)/no_bound/sdc_readback.log \
	"$(call readback_command,$(1),$(2),$(3),$(5)/no_bound/$(notdir $(4)),$(5)/no_bound)"
grep '^sdc-readback: .* at slow: setup endpoints [0-9]* own, [0-9]* exported' $(5)/no_bound/sdc_readback.log
$(foreach corner,slow fast,python3 tests/cases/sdc_drop.py clock ring_clk $(4)_$(corner).sdc \
	$(5)/no_ring_clk/$(notdir $(4))_$(corner).sdc && ) true
scripts/verdict.sh --bad sdc-readback $(5)/no_ring_clk/sdc_readback.log \
	"$(call readback_command,$(1),$(2),$(3),$(5)/no_ring_clk/$(notdir $(4)),$(5)/no_ring_clk)"
grep "^sdc-readback: FAIL, .* messages while reading .*, first: .*'ring_clk'" $(5)/no_ring_clk/sdc_readback.log
endef

# The check must also fail on a copy that lacks the bound into
# u_ring_active_sync alone. The general bound on ring_rst_n has the same
# value, so only the names in the export show it missing.
define sdc_readback_unnamed
rm -rf $(5)/no_active_sync
$(foreach corner,slow fast,python3 tests/cases/sdc_drop.py max_delay u_ring_active_sync $(4)_$(corner).sdc \
	$(5)/no_active_sync/$(notdir $(4))_$(corner).sdc && ) true
scripts/verdict.sh --bad sdc-readback $(5)/no_active_sync/sdc_readback.log \
	"$(call readback_command,$(1),$(2),$(3),$(5)/no_active_sync/$(notdir $(4)),$(5)/no_active_sync)"
grep '^sdc-readback: u_ring_active_sync at slow: the export names no set_max_delay' $(5)/no_active_sync/sdc_readback.log
endef

# one mode of one level, from the variables READBACK_NETLIST, READBACK_SPEF,
# READBACK_OWN, READBACK_EXPORTED (the stem) and READBACK_DIR
.PHONY: sdc-readback sdc-readback-bad
sdc-readback:
	$(call sdc_readback,$(READBACK_NETLIST),$(READBACK_SPEF),$(READBACK_OWN),$(READBACK_EXPORTED),$(READBACK_DIR))

sdc-readback-bad:
	$(call sdc_readback_bad,$(READBACK_NETLIST),$(READBACK_SPEF),$(READBACK_OWN),$(READBACK_EXPORTED),$(READBACK_DIR))
	$(call sdc_readback_unnamed,$(READBACK_NETLIST),$(READBACK_SPEF),$(READBACK_OWN),$(READBACK_EXPORTED),$(READBACK_DIR))
