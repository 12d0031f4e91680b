# release 1.2: spare cells on release 1.1's routed block (the base), and the
# change of STATUS[13] and the cut probe batch made on the base in metal only;
# read after flow/backend.mk

# The changed RTL, bench and model are the committed ones with the patches of
# eco/ applied to a copy, which both levels share.
ECO_SRC       := build/eco/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/reset_x/*.sv)) model/isernia_model.py
ECO_APPLIED   := $(ECO_SRC)/applied
ECO_DESIGN    := designs/$(LEVEL)_eco.json
ECO_FUNC_SDC  := constraints/$(LEVEL)_eco_func.sdc
ECO_RTL       := $(shell python3 -c 'import json;print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_CONFIG    := signoff/$(LEVEL)_eco.toml
BASE_CONFIG   := signoff/$(LEVEL)_base.toml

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
