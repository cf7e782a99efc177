# Unit testbenches

UNIT_DIR      := $(BUILD)/unit
UNIT_VECTORS  := $(UNIT_DIR)/vectors
UNIT_BENCHES  := output safety engine conditioning memory capture cine_copy transmit transmit_distance
UNIT_JOBS     ?= $(SIM_JOBS)
UNIT_TIMEOUT  ?= 600

UNIT_TABLES   := $(wildcard rtl/generated/*.sv)
UNIT_SUPPORT  := tb/unit/unit_pkg.sv
UNIT_DPI      := tb/unit/unit_dpi.cpp
UNIT_MODELS   := tb/models/tb_pkg.sv

UNIT_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

# sources of each bench, tables first
UNIT_SOURCES_output       := $(UNIT_TABLES) rtl/common/async_fifo.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv \
                             $(sort $(wildcard rtl/output/*.sv))
UNIT_SOURCES_safety       := $(UNIT_TABLES) rtl/common/reset_copy.sv rtl/common/sync_bits.sv rtl/safety/safety.sv
UNIT_SOURCES_engine       := $(UNIT_TABLES) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
                             $(sort $(wildcard sim/ecp5/*.sv))
UNIT_SOURCES_conditioning := $(UNIT_TABLES) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/capture/*.sv)) \
                             $(sort $(wildcard rtl/conditioning/*.sv)) $(sort $(wildcard sim/ecp5/*.sv))
UNIT_SOURCES_memory       := $(UNIT_TABLES) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/memory/*.sv)) \
                             $(sort $(wildcard sim/ecp5/*.sv)) $(UNIT_MODELS) tb/models/sdram_model.sv
UNIT_SOURCES_capture      := $(UNIT_TABLES) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/capture/*.sv)) \
                             $(sort $(wildcard sim/ecp5/*.sv)) $(UNIT_MODELS) tb/models/fe_model.sv
UNIT_SOURCES_cine_copy    := rtl/common/reset_copy.sv rtl/conditioning/line_store.sv rtl/conditioning/line_store_ram.sv \
                             rtl/engine/cine_copy.sv sim/ecp5/PDPW16KD.sv
UNIT_SOURCES_transmit     := $(UNIT_TABLES) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/transmit/*.sv)) \
                             $(sort $(wildcard sim/ecp5/*.sv))

# vector configurations of each bench
UNIT_CONFIGS_output       := reduced fullscale16 deep_offaxis
UNIT_CONFIGS_engine       := reduced deep_offaxis fullscale16 rot45 curved_reduced curved_sources curved_edges curved_short \
                             curved_long
UNIT_CONFIGS_conditioning := reduced rot45
UNIT_CONFIGS_memory       := reduced fullscale16
UNIT_CONFIGS_safety       :=
UNIT_CONFIGS_capture      :=
UNIT_CONFIGS_cine_copy    :=
UNIT_CONFIGS_transmit     :=

comma := ,
empty :=
space := $(empty) $(empty)
unit_inputs = $(foreach c,$(UNIT_CONFIGS_$(1)),$(UNIT_VECTORS)/$(c)/regs.txt)
unit_args = +vectors=$(UNIT_VECTORS) +configs=$(subst $(space),$(comma),$(strip $(UNIT_CONFIGS_$(1)))) \
            +verilator+error+limit+1000000 $(UNIT_ARGS)

.PHONY: unit unit-build unit-vectors unit-planted $(addprefix unit-,$(UNIT_BENCHES))
.SECONDEXPANSION:

$(UNIT_VECTORS)/%/regs.txt: $(wildcard model/*.py)
	@mkdir -p $(UNIT_VECTORS)
	$(PYTHON) -m model.vectors --config $* --out $(UNIT_VECTORS)/$*

# One binary per bench, rebuilt when its inputs differ from the digest taken
# before its last build, as the top-level testbench is
$(UNIT_DIR)/%/obj/tb: FORCE
	@mkdir -p $(UNIT_DIR)/$*/obj
	@scripts/if_changed.sh $(UNIT_DIR)/$*/obj/inputs.sha256 $@ \
	    "tb/unit/tb_$*.sv $(UNIT_SUPPORT) $(UNIT_DPI) $(UNIT_SOURCES_$*)" \
	    $(MAKE) --no-print-directory unit-verilate-$*

unit-verilate-%:
	@mkdir -p $(UNIT_DIR)/$*
	@echo "unit: building $* with Verilator"
	@$(UNIT_VERILATOR) --Mdir $(UNIT_DIR)/$*/obj -o tb --top-module tb_$* \
	    $(UNIT_SOURCES_$*) $(UNIT_SUPPORT) tb/unit/tb_$*.sv $(UNIT_DPI) \
	    > $(UNIT_DIR)/$*/build.log 2>&1 || { tail -n 30 $(UNIT_DIR)/$*/build.log; echo "unit: build of $* failed"; exit 1; }
	@echo "unit: built $(UNIT_DIR)/$*/obj/tb"

unit-build:
	@$(MAKE) --no-print-directory -j$(UNIT_JOBS) $(foreach b,$(UNIT_BENCHES),$(UNIT_DIR)/$(b)/obj/tb)

# One bench, log in $(UNIT_DIR)/NAME.log. The closing line of the bench
# is its verdict, and a crash or time-out without it fails.
$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_DIR)/%/obj/tb $$(call unit_inputs,$$*)
	@echo "unit: running $*"
	@( timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/$*/obj/tb $(call unit_args,$*); echo $$? > $(UNIT_DIR)/$*.status ) \
	    | tee $(UNIT_DIR)/$*.log | grep --line-buffered -E "FAIL|MISS|time-out|passed, |Error|error"
	@status=$$(cat $(UNIT_DIR)/$*.status); \
	    if [ "$$status" != "0" ]; then echo "unit: $* failed with exit $$status, see $(UNIT_DIR)/$*.log"; exit 1; fi; \
	    tail -n 1 $(UNIT_DIR)/$*.log | grep -qE "^[0-9]+ passed, 0 failed$$" \
	        || { echo "unit: $* has no clean closing line"; exit 1; }

unit-vectors: $(foreach c,$(sort $(foreach b,$(UNIT_BENCHES),$(UNIT_CONFIGS_$(b)))),$(UNIT_VECTORS)/$(c)/regs.txt)

# every bench in parallel, with one closing line
unit: unit-vectors
	@mkdir -p $(UNIT_DIR)
	@rm -f $(foreach b,$(UNIT_BENCHES),$(UNIT_DIR)/$(b).verdict $(UNIT_DIR)/$(b).status $(UNIT_DIR)/$(b).log)
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory -k -j$(UNIT_JOBS) $(addprefix unit-verdict-,$(UNIT_BENCHES)); \
	    passed=0; failed=0; \
	    for b in $(UNIT_BENCHES); do \
	        if [ "$$(cat $(UNIT_DIR)/$$b.verdict 2>/dev/null)" = "pass" ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "unit: FAILED $$b, see $(UNIT_DIR)/$$b.log and $$b.make.log"; \
	            grep -m 10 " FAIL " $(UNIT_DIR)/$$b.log 2>/dev/null; fi; \
	    done; \
	    echo "unit: $(words $(UNIT_BENCHES)) benches in $$(( $$(date +%s) - start )) s"; \
	    echo "$$passed passed, $$failed failed"; \
	    test $$failed -eq 0

unit-verdict-%:
	@if $(MAKE) --no-print-directory unit-$* > $(UNIT_DIR)/$*.make.log 2>&1; then echo pass > $(UNIT_DIR)/$*.verdict; \
	    else echo fail > $(UNIT_DIR)/$*.verdict; fi; \
	    echo "unit: $* $$(cat $(UNIT_DIR)/$*.verdict), $$(tail -n 1 $(UNIT_DIR)/$*.log 2>/dev/null || echo no log)"

# sources of one bench, for the planted bugs
unit-sources-%:
	@echo $(UNIT_SOURCES_$*)

# one planted bug per bench must fail its bench, outside CI
# (UNIT_PLANTED=name limits it to some benches)
UNIT_PLANTED ?=

unit-planted: unit-vectors
	$(PYTHON) tb/unit/plant_bugs.py --build $(BUILD) --jobs $(UNIT_JOBS) $(foreach b,$(UNIT_PLANTED),--bench $(b))
