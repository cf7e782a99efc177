# Top-level simulation

SIM_DIR      := $(BUILD)/sim
SIM_BINARY   := $(SIM_DIR)/obj/tb_top
SIM_LOGS     := $(SIM_DIR)/logs
VECTOR_ROOT  := $(BUILD)/vectors
CASE         ?= reduced
SIM_JOBS     ?= 15

# The CI cases run at a lower priority than the builds beside them. Synthesis
# runs on one core and is the longest single step of CI, so it must keep that
# core while the cases run.
SIM_NICE     ?= 10

TB_MODELS    := tb/models/tb_pkg.sv $(filter-out tb/models/tb_pkg.sv,$(sort $(wildcard tb/models/*.sv)))
TB_TOP       := tb/top/tb_top_pkg.sv tb/top/tb_top.sv
SIM_SOURCES  := $(RTL_FILES) $(SIM_MODELS) $(TB_MODELS) $(TB_TOP)
MODEL_FILES  := $(wildcard model/*.py) tb/top/case_vectors.py

# Signal deduplication is turned off because on this testbench it takes five of
# the six minutes of Verilation and merges three signals.
VERILATOR_FLAGS := --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -fno-dedup \
                   -j $(SIM_JOBS) -Itb/top --top-module tb_top

# The fast-path C++ is compiled at -O2, which runs the cases a tenth faster
# than -Os for a tenth more compile time. The slow-path C++ holds the one
# coroutine of all cases. It is compiled without exception tables, which takes
# a fifth off its compile, and no code in it throws.
SIM_MAKEFLAGS := OPT_FAST=-O2 OPT_SLOW=-fno-exceptions
VERILATOR_SIM := verilator --binary $(VERILATOR_FLAGS) $(foreach flag,$(SIM_MAKEFLAGS),-MAKEFLAGS $(flag))

# vectors of each case, of its variant with front ends disabled, and of the
# geometry it changes to
sim_vectors = $(or $(SIM_VECTORS_$(1)),reduced)
sim_variant = $(SIM_VARIANT_$(1))
sim_next    = $(SIM_NEXT_$(1))

SIM_VECTORS_event_offset           := offset
SIM_VECTORS_fullscale16            := fullscale16
SIM_VECTORS_deep_offaxis           := deep_offaxis
SIM_VECTORS_full                   := full
SIM_VECTORS_full_cine              := full
SIM_VECTORS_small_boundary         := small16
SIM_VECTORS_small_padding          := small24
SIM_VECTORS_run_restart_mux        := small16
SIM_VECTORS_curved_frame           := curved_reduced
SIM_VECTORS_curved_sources         := curved_sources
SIM_VECTORS_curved_depth_change    := curved_reduced
SIM_VECTORS_curved_to_linear       := curved_reduced
SIM_VECTORS_curved_engine_reset    := curved_reduced
SIM_VECTORS_curved_cine            := curved_reduced
SIM_VECTORS_full_curved_cine       := full_curved
SIM_VARIANT_front_end_skew_outside := reduced_off8
SIM_VARIANT_front_end_skew_late    := reduced_off8
SIM_VARIANT_slot_wrap              := reduced_off8
SIM_VARIANT_stopped_bit_clock      := reduced_off4
SIM_VARIANT_slot_anchor            := reduced_offe
SIM_NEXT_curved_restart            := curved_reduced
SIM_NEXT_curved_depth_change       := curved_depth
SIM_NEXT_curved_to_linear          := reduced

# cases run by sim-ci, in parallel and longest first
SIM_CI_CASES := cine_abandon cine_restart cine_wrap cine_resume cine_freeze_read cine_host_stall \
                cine_reset_write cine_reset_engine curved_cine curved_engine_reset curved_restart curved_to_linear \
                curved_depth_change curved_sources curved_frame \
                fullscale16 regbus_reset_memory regbus_reset_transmit run_restart_mux host_stall cine_reset_read registers \
                safety_heartbeat slot_limit slot_anchor slot_rule front_end_skew resets_capture slot_wrap resets_engine \
                safety_clock resets_memory event_offset safety_reset abandon_reads resets_safety resets_bridge \
                resets_conditioning regbus_reset_conditioning safety_lock stopped_bit_clock small_padding small_boundary lock_glitch \
                deep_offaxis separate_resets reduced front_end_skew_outside resets_transmit slot_margin \
                front_end_skew_late pattern_relock queue_full_soft_reset

sim_inputs = $(VECTOR_ROOT)/$(call sim_vectors,$(1))/regs.txt \
             $(if $(call sim_variant,$(1)),$(VECTOR_ROOT)/$(call sim_variant,$(1))/regs.txt) \
             $(if $(call sim_next,$(1)),$(VECTOR_ROOT)/$(call sim_next,$(1))/regs.txt)

sim_plusargs = +case=$(1) +vectors=$(VECTOR_ROOT)/$(call sim_vectors,$(1)) \
               $(if $(call sim_variant,$(1)),+variant=$(VECTOR_ROOT)/$(call sim_variant,$(1))) \
               $(if $(call sim_next,$(1)),+next_vectors=$(VECTOR_ROOT)/$(call sim_next,$(1))) \
               +verilator+error+limit+1000000 $(SIM_ARGS)

.PHONY: sim-build sim-verilate sim sim-ci sim-ci-vectors sim-ci-first-failure sim-full sim-icarus sim-netlist \
        sim-netlist-verilate

# one binary for every case
sim-build: $(SIM_BINARY)

# The binary is remade when its inputs differ from the digest taken just
# before its last build. The binary's own time would hide a source that was
# edited while Verilator ran, so make never compares file times here.
SIM_INPUTS := $(SIM_SOURCES) $(wildcard tb/top/*.svh) tb/top/tb_dpi.cpp

$(SIM_BINARY): FORCE
	@mkdir -p $(SIM_DIR)/obj
	@scripts/if_changed.sh $(SIM_DIR)/obj/inputs.sha256 $@ "$(SIM_INPUTS)" \
	    $(MAKE) --no-print-directory sim-verilate

# Verilator writes into a folder of its own, and only the files whose text
# changed are copied into the build folder. Verilator rewrites every file of a
# copied folder, so without this a copy of the build, as the planted faults
# use, would compile all of it again.
sim-verilate:
	@mkdir -p $(SIM_DIR)/obj $(SIM_DIR)/verilated
	@echo "sim: building the testbench with Verilator"
	verilator --cc --exe --main $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/verilated -o tb_top \
	    $(SIM_SOURCES) tb/top/tb_dpi.cpp
	@changed=0; for file in $(SIM_DIR)/verilated/*; do \
	    cmp -s $$file $(SIM_DIR)/obj/$${file##*/} || { cp -p $$file $(SIM_DIR)/obj/; changed=$$((changed + 1)); }; \
	done; echo "sim: $$changed generated files changed"
	$(MAKE) --no-print-directory -C $(SIM_DIR)/obj -f Vtb_top.mk -j$(SIM_JOBS) $(SIM_MAKEFLAGS)
	@echo "sim: built $(SIM_BINARY)"

FORCE:

$(VECTOR_ROOT)/%/regs.txt: $(MODEL_FILES)
	@mkdir -p $(VECTOR_ROOT)
	$(PYTHON) tb/top/case_vectors.py --config $* --out $(VECTOR_ROOT)/$*

# one case, its log in $(SIM_LOGS)/CASE.log
sim: $(SIM_BINARY) $(call sim_inputs,$(CASE))
	@mkdir -p $(SIM_LOGS)
	@echo "sim: case $(CASE), log $(SIM_LOGS)/$(CASE).log"
	@( $(SIM_BINARY) $(call sim_plusargs,$(CASE)); echo $$? > $(SIM_LOGS)/$(CASE).status ) \
	    | tee $(SIM_LOGS)/$(CASE).log | grep --line-buffered -E "check: |event: |tb: |host: frame|summary|passed, " || true
	@exit $$(cat $(SIM_LOGS)/$(CASE).status)

sim-case-%: $(SIM_BINARY)
	@mkdir -p $(SIM_LOGS)
	@echo "sim: case $* started"
	@nice -n $(SIM_NICE) $(SIM_BINARY) $(call sim_plusargs,$*) > $(SIM_LOGS)/$*.log 2>&1; \
	    status=$$?; echo $$status > $(SIM_LOGS)/$*.status; \
	    echo "sim: case $* $$(tail -n 1 $(SIM_LOGS)/$*.log), exit $$status"

sim-ci-vectors: $(foreach c,$(SIM_CI_CASES),$(call sim_inputs,$(c)))

sim-ci: $(SIM_BINARY) sim-ci-vectors
	@rm -f $(addprefix $(SIM_LOGS)/,$(addsuffix .status,$(SIM_CI_CASES)))
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory -k -j$(SIM_JOBS) $(addprefix sim-case-,$(SIM_CI_CASES)); \
	    passed=0; failed=0; \
	    for c in $(SIM_CI_CASES); do \
	        if [ "$$(cat $(SIM_LOGS)/$$c.status 2>/dev/null)" = "0" ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "sim: FAILED $$c, see $(SIM_LOGS)/$$c.log"; fi; \
	    done; \
	    echo "sim: $(words $(SIM_CI_CASES)) cases in $$(( $$(date +%s) - start )) s"; \
	    echo "$$passed passed, $$failed failed"; \
	    test $$failed -eq 0

# The same cases, but the first failure ends the run. No case starts after it,
# and the cases still running see the stop file and end within a second.
SIM_STOP ?=

sim-ci-first-failure: $(SIM_BINARY) sim-ci-vectors
	@mkdir -p $(SIM_LOGS)
	@rm -f $(SIM_LOGS)/first-failure.stop
	@$(MAKE) --no-print-directory -j$(SIM_JOBS) $(addprefix sim-check-,$(SIM_CI_CASES)) \
	    SIM_STOP=$(SIM_LOGS)/first-failure.stop
	@echo "sim: every case passed"

sim-check-%: SHELL := /bin/bash
sim-check-%: $(SIM_BINARY)
	@mkdir -p $(SIM_LOGS)
	@nice -n $(SIM_NICE) $(SIM_BINARY) $(call sim_plusargs,$*) > $(SIM_LOGS)/$*.log 2>&1 & simulation=$$!; \
	    while kill -0 $$simulation 2>/dev/null; do \
	        if [ -n "$(SIM_STOP)" ] && [ -e "$(SIM_STOP)" ]; then \
	            kill $$simulation; wait $$simulation; echo "sim: case $* stopped, another case failed"; exit 1; \
	        fi; \
	        sleep 1; \
	    done; \
	    wait $$simulation || { \
	        if [ -n "$(SIM_STOP)" ]; then touch "$(SIM_STOP)"; fi; \
	        echo "sim: case $* failed, $$(tail -n 1 $(SIM_LOGS)/$*.log)"; exit 1; }
	@echo "sim: case $* passed"

# Three full-size frames recorded into the cine loop, then two cine reads, in
# each geometry, outside CI. Both cases run side by side.
SIM_FULL_CASES := full_cine full_curved_cine

sim-full: $(SIM_BINARY) $(foreach c,$(SIM_FULL_CASES),$(call sim_inputs,$(c)))
	@rm -f $(addprefix $(SIM_LOGS)/,$(addsuffix .status,$(SIM_FULL_CASES)))
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory -k -j2 $(addprefix sim-case-,$(SIM_FULL_CASES)); \
	    passed=0; failed=0; \
	    for c in $(SIM_FULL_CASES); do \
	        if [ "$$(cat $(SIM_LOGS)/$$c.status 2>/dev/null)" = "0" ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "sim: FAILED $$c, see $(SIM_LOGS)/$$c.log"; fi; \
	    done; \
	    echo "sim: $(words $(SIM_FULL_CASES)) full-size cases in $$(( $$(date +%s) - start )) s"; \
	    echo "$$passed passed, $$failed failed"; \
	    test $$failed -eq 0

# four-state smoke run in Icarus, outside CI
ICARUS_DIR := $(SIM_DIR)/icarus

sim-icarus: $(RTL_FILES) $(SIM_MODELS) tb/top/tb_smoke.sv
	@mkdir -p $(ICARUS_DIR)
	@echo "sim: building the four-state smoke test with Icarus"
	iverilog -g2012 -o $(ICARUS_DIR)/smoke.vvp -s tb_smoke $(RTL_FILES) $(SIM_MODELS) tb/top/tb_smoke.sv \
	    2> $(ICARUS_DIR)/build.log || { cat $(ICARUS_DIR)/build.log; exit 1; }
	@( vvp -n $(ICARUS_DIR)/smoke.vvp; echo $$? > $(ICARUS_DIR)/status ) | tee $(ICARUS_DIR)/smoke.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(ICARUS_DIR)/smoke.log && test "$$(cat $(ICARUS_DIR)/status)" = "0"

# reduced case on the synthesized netlist, outside CI
NETLIST_DIR  := $(SIM_DIR)/netlist
YOSYS_SHARE  := $(shell yosys-config --datdir 2>/dev/null)

$(NETLIST_DIR)/netlist.v: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(NETLIST_DIR)
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# Verilator keeps the first definition of a module. The two-state I/O cell and
# the block RAM model come first, because cells_sim has its own I/O cell and
# only an empty blackbox for DP16KD, whose outputs would then read as zero.
NETLIST_FIRST := tb/top/trellis_io.v sim/ecp5/DP16KD.sv

NETLIST_INPUTS := $(NETLIST_DIR)/netlist.v $(SIM_MODELS) $(TB_MODELS) $(TB_TOP) $(wildcard tb/top/*.svh) \
                  $(NETLIST_FIRST) tb/top/tb_dpi.cpp

$(NETLIST_DIR)/obj/tb_top: $(NETLIST_DIR)/netlist.v FORCE
	@mkdir -p $(NETLIST_DIR)/obj
	@scripts/if_changed.sh $(NETLIST_DIR)/obj/inputs.sha256 $@ "$(NETLIST_INPUTS)" \
	    $(MAKE) --no-print-directory sim-netlist-verilate

sim-netlist-verilate:
	@test -n "$(YOSYS_SHARE)" || { echo "sim: yosys-config not found"; exit 1; }
	@echo "sim: building the netlist testbench with Verilator"
	$(VERILATOR_SIM) -DTB_NETLIST -Wno-MULTIDRIVEN -Wno-MODDUP -I$(YOSYS_SHARE)/ecp5 --Mdir $(NETLIST_DIR)/obj -o tb_top \
	    $(NETLIST_FIRST) $(YOSYS_SHARE)/simcells.v $(YOSYS_SHARE)/ecp5/cells_sim.v \
	    $(filter-out $(NETLIST_FIRST),$(SIM_MODELS)) $(NETLIST_DIR)/netlist.v $(TB_MODELS) $(TB_TOP) tb/top/tb_dpi.cpp

sim-netlist: $(NETLIST_DIR)/obj/tb_top $(call sim_inputs,reduced)
	@( $(NETLIST_DIR)/obj/tb_top $(call sim_plusargs,reduced); echo $$? > $(NETLIST_DIR)/status ) \
	    | tee $(NETLIST_DIR)/netlist.log | grep --line-buffered -E "check: |tb: |summary|passed, " || true
	@exit $$(cat $(NETLIST_DIR)/status)
