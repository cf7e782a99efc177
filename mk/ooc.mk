# Out-of-context timing of every unit

OOC_LIST    ?= flow/ooc/units.txt
OOC_DIR     := $(BUILD)/ooc
OOC_SEEDS   ?= 1 2 3 4
OOC_JOBS    ?= 4
OOC_UNITS   ?= $(shell $(PYTHON) flow/ooc/table.py --list $(OOC_LIST) --names)
OOC_SYNTH    = $(foreach unit,$(OOC_UNITS),$(OOC_DIR)/$(unit)/$(unit).json)
OOC_RUNS     = $(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(OOC_DIR)/$(unit)/seed$(seed).status))

.PHONY: ooc ooc-runs ooc-list

# A unit's line is copied only when it changes, so that editing one line of
# the list reruns that unit alone. A change to flow/ooc_unit.sh reruns
# nothing, so clean build/ooc after one.
define ooc_unit_rules
$(OOC_DIR)/$(1)/unit.txt: ooc-list
	@mkdir -p $$(@D)
	@grep -E '^$(1)[[:space:]]' $(OOC_LIST) > $$@.new; cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# one synthesis per unit, then one nextpnr run per seed
$(OOC_DIR)/$(1)/$(1).json: $(RTL_FILES) $(shell $(PYTHON) flow/ooc/table.py --list $(OOC_LIST) --sources $(1)) \
    $(OOC_DIR)/$(1)/unit.txt
	@OOC_LIST=$(OOC_LIST) BUILD=$(BUILD) flow/ooc_unit.sh --synth $(1)

$(OOC_DIR)/$(1)/seed%.status: $(OOC_DIR)/$(1)/$(1).json flow/ooc/clocks.py flow/ooc/bind.py scripts/floorplan_sites.py
	@OOC_LIST=$(OOC_LIST) BUILD=$(BUILD) flow/ooc_unit.sh --seed $$* $(1)
endef
$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit_rules,$(unit))))

ooc-list: ;

# Every unit is synthesized before any seed starts, so that the seeds start
# in the order of the list. A unit that does not synthesize leaves no status
# files, and the table fails on them, so the runs may stop early here.
ooc-runs:
	@$(MAKE) --no-print-directory -k -j$(OOC_JOBS) $(OOC_SYNTH) || echo "ooc: some units did not synthesize"
	@$(MAKE) --no-print-directory -k -j$(OOC_JOBS) $(OOC_RUNS) || echo "ooc: some runs did not finish"

ooc: ooc-runs
	$(PYTHON) flow/ooc/table.py --list $(OOC_LIST) --build $(OOC_DIR) --seeds "$(OOC_SEEDS)" \
	    --markdown $(OOC_DIR)/table.md $(OOC_UNITS)
