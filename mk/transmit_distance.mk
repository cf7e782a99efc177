# Transmit distance unit testbench

# sources and configurations in the form that mk/unit.mk builds and runs
UNIT_SOURCES_transmit_distance := rtl/engine/distance_ring.sv rtl/engine/transmit_distance.sv
UNIT_CONFIGS_transmit_distance :=

TRANSMIT_DISTANCE_DIR := $(BUILD)/unit/transmit_distance_checks

# Planted bugs, one a line: name^text to replace^replacement^what the bug breaks
define TRANSMIT_DISTANCE_BUGS
row_gate^assign step_offset = curved && row ?^assign step_offset = curved ?^Bv added on empty and header slots
offset_round^<= product[38:16];^<= {product[38:17], 1'b0};^Bv without its rounding bit
entry_wait^if (!curved || entries > {1'b0, column}) begin^if (1'b1) begin^columns formed without waiting for their entries
radicand_round^{4'd0, source_depth_squared, 1'b1}^{4'd0, source_depth_squared, 1'b0}^Dv_0 truncated instead of rounded
offset_bank^step_bank <= table_bank;^step_bank <= 1'b0;^step offsets read from one bank only
far_entry^beyond || (curved && column_far)^beyond^far entries not distant
linear_beyond^offset_magnitude[23:17] != '0^offset_magnitude[23:18] != '0^linear columns from 2^17 to 2^18 not distant
endef

.PHONY: transmit-distance transmit-distance-planted transmit-distance-logic

# bench alone, through the rules of every unit bench
transmit-distance:
	@$(MAKE) --no-print-directory UNIT_BENCHES=transmit_distance unit-transmit_distance

# Every planted bug must fail the bench with a failed check
# (TRANSMIT_DISTANCE_PLANT=name limits it to some bugs).
TRANSMIT_DISTANCE_PLANT ?=

transmit-distance-planted: SHELL := /bin/bash
transmit-distance-planted: export TRANSMIT_DISTANCE_BUGS := $(TRANSMIT_DISTANCE_BUGS)
transmit-distance-planted:
	@mkdir -p $(TRANSMIT_DISTANCE_DIR)
	@caught=0; missed=0; \
	while IFS='^' read -r name old new what; do \
	    if [ -n "$(TRANSMIT_DISTANCE_PLANT)" ] && ! echo " $(TRANSMIT_DISTANCE_PLANT) " | grep -q " $$name "; then continue; fi; \
	    folder=$(TRANSMIT_DISTANCE_DIR)/$$name; \
	    mkdir -p $$folder; \
	    echo "planted: $$name, $$what"; \
	    if ! OLD="$$old" NEW="$$new" $(PYTHON) -c 'import os, sys; text = open(sys.argv[1]).read(); count = text.count(os.environ["OLD"]); count == 1 or sys.exit(f"planted: the text to replace occurs {count} times"); open(sys.argv[2], "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))' \
	        rtl/engine/transmit_distance.sv $$folder/transmit_distance.sv; then \
	        missed=$$((missed + 1)); continue; \
	    fi; \
	    if $(MAKE) --no-print-directory UNIT_BENCHES=transmit_distance UNIT_DIR=$$folder \
	        UNIT_SOURCES_transmit_distance="rtl/engine/distance_ring.sv $$folder/transmit_distance.sv" \
	        unit-transmit_distance > $$folder/make.log 2>&1; then \
	        echo "planted: $$name FAIL, not caught ($$(tail -n 1 $$folder/transmit_distance.log))"; \
	        missed=$$((missed + 1)); \
	    elif grep -q " FAIL " $$folder/transmit_distance.log 2>/dev/null; then \
	        echo "planted: $$name caught, $$(grep -m 1 ' FAIL ' $$folder/transmit_distance.log | sed 's/.* FAIL //')"; \
	        caught=$$((caught + 1)); \
	    else \
	        echo "planted: $$name FAIL, the bench failed without a failed check, see $$folder/make.log"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done <<< "$$TRANSMIT_DISTANCE_BUGS"; \
	echo "$$caught passed, $$missed failed"; \
	test $$caught -gt 0 && test $$missed -eq 0

# logic of the module alone, counted as for the delay generation figures
transmit-distance-logic:
	TMPDIR=/tmp flow/module_logic.sh $(TRANSMIT_DISTANCE_DIR)/logic "$(UNIT_SOURCES_transmit_distance)" transmit_distance
