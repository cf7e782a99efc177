# Line coverage, outside CI

COVERAGE_DIR     := $(BUILD)/coverage
COVERAGE_MINIMUM ?= 90
COVERAGE_RUNS    ?= 8
COVERAGE_BUILDS  ?= 2
COVERAGE_TIMEOUT ?= 1800

COVERAGE_VERILATOR = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                     --coverage-line -j $(SIM_JOBS)

# one data file per unit bench and per top-level case of CI
COVERAGE_RUN_NAMES = $(addprefix unit_,$(UNIT_BENCHES)) $(addprefix sim_,$(SIM_CI_CASES))
COVERAGE_RUN_FILES = $(addprefix $(COVERAGE_DIR)/data/,$(addsuffix .dat,$(COVERAGE_RUN_NAMES)))

.PHONY: coverage coverage-build coverage-report coverage-verilate-sim
.SECONDEXPANSION:

# The testbenches leave through std::exit, which skips the coverage write of
# the Verilator main, so copies of their exit functions write it first.
$(COVERAGE_DIR)/dpi/%.cpp: $$(wildcard tb/*/$$*.cpp)
	@mkdir -p $(@D)
	sed -e 's|^#include "verilated.h"|&\n#include "verilated_cov.h"|' \
	    -e 's|^\( *\)std::exit(code);|\1Verilated::threadContextp()->coveragep()->write();\n&|' $< > $@
	@grep -q "coveragep()->write" $@ || { echo "coverage: no std::exit(code) to patch in $<"; rm -f $@; exit 1; }

# The binaries are rebuilt by content, as the testbench of make sim-build is
$(COVERAGE_DIR)/unit/%/obj/tb: $(COVERAGE_DIR)/dpi/unit_dpi.cpp FORCE
	@mkdir -p $(@D)
	@scripts/if_changed.sh $(@D)/inputs.sha256 $@ \
	    "tb/unit/tb_$*.sv $(UNIT_SUPPORT) $(COVERAGE_DIR)/dpi/unit_dpi.cpp $(UNIT_SOURCES_$*)" \
	    $(MAKE) --no-print-directory coverage-verilate-unit-$*

coverage-verilate-unit-%:
	@echo "coverage: building unit bench $*"
	@$(COVERAGE_VERILATOR) --Mdir $(COVERAGE_DIR)/unit/$*/obj -o tb --top-module tb_$* $(UNIT_SOURCES_$*) $(UNIT_SUPPORT) \
	    tb/unit/tb_$*.sv $(COVERAGE_DIR)/dpi/unit_dpi.cpp > $(COVERAGE_DIR)/unit/$*/build.log 2>&1 \
	    || { tail -n 30 $(COVERAGE_DIR)/unit/$*/build.log; echo "coverage: build of $* failed"; exit 1; }

$(COVERAGE_DIR)/sim/obj/tb_top: $(COVERAGE_DIR)/dpi/tb_dpi.cpp FORCE
	@mkdir -p $(@D)
	@scripts/if_changed.sh $(@D)/inputs.sha256 $@ \
	    "$(SIM_SOURCES) $(wildcard tb/top/*.svh) $(COVERAGE_DIR)/dpi/tb_dpi.cpp" \
	    $(MAKE) --no-print-directory coverage-verilate-sim

coverage-verilate-sim:
	@mkdir -p $(COVERAGE_DIR)/sim/obj
	@echo "coverage: building the top-level testbench"
	@$(COVERAGE_VERILATOR) -Itb/top --top-module tb_top --Mdir $(COVERAGE_DIR)/sim/obj -o tb_top $(SIM_SOURCES) \
	    $(COVERAGE_DIR)/dpi/tb_dpi.cpp > $(COVERAGE_DIR)/sim/build.log 2>&1 \
	    || { tail -n 30 $(COVERAGE_DIR)/sim/build.log; echo "coverage: build of tb_top failed"; exit 1; }

coverage-build: $(COVERAGE_DIR)/sim/obj/tb_top $$(foreach b,$$(UNIT_BENCHES),$(COVERAGE_DIR)/unit/$$(b)/obj/tb)

# One run. A failed run still counts its lines, and a run that leaves no
# data file fails the report.
coverage-run-unit_%: $(COVERAGE_DIR)/unit/%/obj/tb $$(call unit_inputs,$$*)
	@mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@echo "coverage: unit bench $* started"
	@timeout $(UNIT_TIMEOUT) $< $(call unit_args,$*) +verilator+coverage+file+$(COVERAGE_DIR)/data/unit_$*.dat \
	    > $(COVERAGE_DIR)/logs/unit_$*.log 2>&1; \
	    echo "coverage: unit bench $* exit $$?, $$(tail -n 1 $(COVERAGE_DIR)/logs/unit_$*.log)"

coverage-run-sim_%: $(COVERAGE_DIR)/sim/obj/tb_top $$(call sim_inputs,$$*)
	@mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@echo "coverage: case $* started"
	@timeout $(COVERAGE_TIMEOUT) $< $(call sim_plusargs,$*) +verilator+coverage+file+$(COVERAGE_DIR)/data/sim_$*.dat \
	    > $(COVERAGE_DIR)/logs/sim_$*.log 2>&1; \
	    echo "coverage: case $* exit $$?, $$(tail -n 1 $(COVERAGE_DIR)/logs/sim_$*.log)"

# every run, then the merge and the table
coverage:
	@rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@$(MAKE) --no-print-directory unit-vectors sim-ci-vectors
	@$(MAKE) --no-print-directory -j$(COVERAGE_BUILDS) coverage-build
	@$(MAKE) --no-print-directory -k -j$(COVERAGE_RUNS) $(addprefix coverage-run-,$(COVERAGE_RUN_NAMES))
	@$(MAKE) --no-print-directory coverage-report

coverage-report:
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(wildcard $(COVERAGE_DIR)/data/*.dat)
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat
	$(PYTHON) scripts/coverage_report.py --info $(COVERAGE_DIR)/merged.info --minimum $(COVERAGE_MINIMUM) \
	    --markdown $(COVERAGE_DIR)/table.md --uncovered $(COVERAGE_RUN_FILES)
