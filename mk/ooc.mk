# Out-of-context timing of every unit

OOC_LIST    ?= flow/ooc/units.txt
OOC_DIR     := $(BUILD)/ooc
OOC_SEEDS   ?= 1 2 3 4
OOC_JOBS    ?= 4
OOC_UNITS   ?= $(shell $(PYTHON) flow/ooc/table.py --list $(OOC_LIST) --names)
OOC_SOURCES := $(RTL_FILES) $(wildcard flow/ooc/*.sv)
OOC_RUNS     = $(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(OOC_DIR)/$(unit)/seed$(seed).status))

.PHONY: ooc ooc-runs

# one synthesis per unit, then one nextpnr run per seed
define ooc_unit_rules
$(OOC_DIR)/$(1)/$(1).json: $(OOC_SOURCES) $(OOC_LIST) flow/ooc_unit.sh
	@OOC_LIST=$(OOC_LIST) BUILD=$(BUILD) flow/ooc_unit.sh --synth $(1)

$(OOC_DIR)/$(1)/seed%.status: $(OOC_DIR)/$(1)/$(1).json flow/ooc/clocks.py
	@OOC_LIST=$(OOC_LIST) BUILD=$(BUILD) flow/ooc_unit.sh --seed $$* $(1)
endef
$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit_rules,$(unit))))

# A unit that does not synthesize leaves no status files, and the table
# fails on them, so the runs may stop early without failing here.
ooc-runs:
	@$(MAKE) --no-print-directory -k -j$(OOC_JOBS) $(OOC_RUNS) || echo "ooc: some runs did not finish"

ooc: ooc-runs
	$(PYTHON) flow/ooc/table.py --list $(OOC_LIST) --build $(OOC_DIR) --seeds "$(OOC_SEEDS)" \
	    --markdown $(OOC_DIR)/table.md $(OOC_UNITS)
