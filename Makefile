# Receive beamformer build and test

PYTHON  ?= python3
BUILD   ?= build
SEED    ?= 1
SEEDS   ?= 1 2 3 4
# router2 diverged on every seed of runs/pnr-11 and runs/pnr-12, router1 routed all four
ROUTER  ?= router1
ROUTER_FLAGS ?=
PLACER  ?= static
# unit regions of scripts/floorplan.py in place and route (1) or only the
# block RAM and multiplier binding (0); see runs/pnr-10
UNIT_REGIONS ?= 0

RTL_FILES := $(wildcard rtl/generated/*.sv) $(sort $(filter-out rtl/generated/%,$(wildcard rtl/*/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.sv))
LPF := constraints/beamformer.lpf
ECP5_BLACKBOXES := $(shell yosys-config --datdir)/ecp5/cells_bb.v
TOP := beamformer_top

DEVICE_FLAGS := --85k --package CABGA756 --speed 8

.PHONY: all test release lint pytest pins synth pack pnr pnr-seeds mutants mutation-check-rtl mutation-check-pins clean

all: test

include $(sort $(wildcard mk/*.mk))

# everything CI runs, four lanes side by side
TEST_LANES := sim-build,sim-ci lint,pytest,pins,unit-build,unit sim-build,unit-build,mutants synth,pack

test:
	@BUILD=$(BUILD) scripts/run_stages.sh $(TEST_LANES)

# every full-size run beside the CI stages, from a clean checkout
# Every lane starts with the stages that its later ones build on, so that a
# shared stage waits for its first run instead of building beside it.
# The full-size case is the longest stage, so it starts as soon as the
# testbench is built instead of waiting for the CI cases. Every lane names
# sim-build before sim-ci, so that no lane links the testbench while
# another still builds it.
RELEASE_LANES := $(TEST_LANES) sim-build,sim-full sim-build,sim-ci,coverage synth,sim-build,sim-ci,sim-netlist \
    sim-icarus,model synth,pack,pnr-seeds ooc

release:
	@BUILD=$(BUILD) scripts/run_stages.sh $(RELEASE_LANES)

# pin table against the device database, and its planted bad tables
pins:
	bash tests/test_pins.sh

# lint
lint:
	@mkdir -p $(BUILD)/lint
	@echo "lint: verilator --lint-only on $(words $(RTL_FILES)) files"
	verilator --lint-only -Wall -Wno-MULTITOP --timing --timescale 1ps/1ps --top-module $(TOP) $(RTL_FILES) $(SIM_MODELS)
	@echo "lint: clean"

# python tests
pytest:
	$(PYTHON) -m pytest -q tests

# synthesis of the whole design, redone only when the sources change, and of
# the delay generation modules alone for their logic against release 1.1
DELAY_LOGIC_MODULES := delay_generator:32 start_unit:1 engine_control:1 engine_registers:1 transmit_distance:1
SYNTH_JSON := $(BUILD)/synth/$(TOP).json

# Synchronous resets are turned back into logic before the flops are mapped.
# With them as flop set/reset inputs, the datapath still has 855 control sets;
# the design then legalises, but router1 stalls with far more arcs left than
# with the resets in logic (runs/pnr-03).
NO_SYNC_RESET_FLOPS := -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_DFFE_??_ 01 \
    -cell \$$_DFFE_?P??_ r -cell \$$_DLATCH_?_ x

synth:
	@mkdir -p $(BUILD)/synth
	scripts/if_changed.sh $(BUILD)/synth/inputs.sha256 $(SYNTH_JSON) "$(RTL_FILES)" \
	    yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang --empty-blackboxes $(ECP5_BLACKBOXES) $(RTL_FILES) --top $(TOP); \
	    synth_ecp5 -top $(TOP) -nowidelut -run :map_ffs; opt_clean; \
	    dfflegalize $(NO_SYNC_RESET_FLOPS); \
	    synth_ecp5 -top $(TOP) -nowidelut -run map_ffs: -json $(SYNTH_JSON); \
	    tee -o $(BUILD)/synth/stat.txt stat"
	$(PYTHON) scripts/check_utilization.py $(BUILD)/synth/stat.txt
	scripts/if_changed.sh $(BUILD)/synth/modules.sha256 $(BUILD)/synth/modules/modules.txt "$(RTL_FILES) flow/module_logic.sh" \
	    flow/module_logic.sh $(BUILD)/synth/modules "$(RTL_FILES)" $(DELAY_LOGIC_MODULES)
	$(PYTHON) scripts/check_delay_logic.py $(BUILD)/synth/modules/modules.txt tests/cases/delay_logic_release_1_1.txt

# packing for the device
pack: synth
	@mkdir -p $(BUILD)/pack
	$(PYTHON) scripts/check_rule_names.py $(SYNTH_JSON)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SYNTH_JSON) --lpf $(LPF) --run flow/pack_floorplan.py \
	    -l $(BUILD)/pack/nextpnr.log > $(BUILD)/pack/floorplan.txt
	cat $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 160 block RAMs" $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 112 multipliers" $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 17 memory and output block RAMs" $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 2 pattern samplers" $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 2 oscillator table block RAMs" $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 2 event table block RAMs" $(BUILD)/pack/floorplan.txt
	grep -q "^floorplan: placed 2 pulser reset cells" $(BUILD)/pack/floorplan.txt
	grep -Eq "^floorplan: constrained [1-9][0-9]{4,} logic cells to 12 regions" $(BUILD)/pack/floorplan.txt
	grep -q "^carry outputs: disconnected [1-9]" $(BUILD)/pack/floorplan.txt
	@echo "pack: done"

# place and route, one seed
PNR_DIR = $(BUILD)/pnr/seed$(SEED)

pnr: synth
	@mkdir -p $(PNR_DIR)
	ROUTED_DESIGN=$(PNR_DIR)/routed_design.json UNIT_REGIONS=$(UNIT_REGIONS) \
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(SEED) --placer $(PLACER) \
	    --router $(ROUTER) $(ROUTER_FLAGS) --textcfg $(PNR_DIR)/$(TOP).config \
	    --report $(PNR_DIR)/report.json --sdf $(PNR_DIR)/routed.sdf \
	    --placed-svg $(PNR_DIR)/placement.svg --pre-pack scripts/carry_outputs.py --pre-place scripts/floorplan.py --pre-route scripts/pattern_toggle.py --pre-route scripts/bridge_clock_route.py \
	    --post-route scripts/nextpnr_net_delays.py -l $(PNR_DIR)/nextpnr.log > $(PNR_DIR)/floorplan.txt; \
	    echo $$? > $(PNR_DIR)/nextpnr.status
	cat $(PNR_DIR)/floorplan.txt
	@failed=0; \
	    $(PYTHON) scripts/check_timing.py $(PNR_DIR)/nextpnr.log --report $(PNR_DIR)/report.json \
	        --design $(PNR_DIR)/routed_design.json || failed=$$((failed + 1)); \
	    $(PYTHON) scripts/check_crossings.py $(PNR_DIR)/routed_design.json --sdf $(PNR_DIR)/routed.sdf \
	        --list $(PNR_DIR)/crossings.json || failed=$$((failed + 1)); \
	    $(PYTHON) scripts/skew_report.py $(PNR_DIR)/routed_design.json --sdf $(PNR_DIR)/routed.sdf || failed=$$((failed + 1)); \
	    $(PYTHON) scripts/io_report.py $(PNR_DIR)/routed_design.json || failed=$$((failed + 1)); \
	    status=$$(cat $(PNR_DIR)/nextpnr.status 2>/dev/null); \
	    test "$$status" = 0 || { echo "pnr: nextpnr exited with status $${status:-unknown}"; failed=$$((failed + 1)); }; \
	    rm -f $(PNR_DIR)/$(TOP).bit; \
	    if ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit; then \
	        echo "pnr: seed $(SEED) packed into $(PNR_DIR)/$(TOP).bit"; \
	    else \
	        echo "pnr: seed $(SEED) did not pack"; failed=$$((failed + 1)); \
	    fi; \
	    echo "pnr: seed $(SEED), $$failed of 6 post-route steps failed"; test $$failed -eq 0

pnr-seeds: synth
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# planted faults, each must be caught by the checks named in its row
mutants:
	$(PYTHON) scripts/mutation.py run --timeout 5400

# A planted fault needs only one failing check, so the cases stop at the first.
# They are the CI cases that exercise the register, frame and cine paths.
MUTATION_CASES := reduced host_stall registers abandon_reads cine_wrap cine_freeze_read cine_reset_read

mutation-check-rtl:
	$(MAKE) --no-print-directory unit BUILD=$(BUILD)
	$(MAKE) --no-print-directory sim-ci-first-failure BUILD=$(BUILD) SIM_CI_CASES="$(MUTATION_CASES)"

mutation-check-pins:
	$(PYTHON) scripts/check_pins.py

clean:
	rm -rf $(BUILD)/*
