SURVIVORS := tests/survivors
SURVIVOR_DIR := $(FORMAL_DIR)/survivors
FIRST_COLUMN_SBY = $(SURVIVORS)/first_column/first_column.sby
ERROR_SYNC_SBY = $(SURVIVORS)/error_sync/error_sync.sby
READ_PIN_SBY = $(SURVIVORS)/read_pin/read_pin.sby

.PHONY: check-survivors check-survivors-fault check-column-bytes check-column-bytes-mutant

# copies with a surviving mutant planted
$(SURVIVOR_DIR)/first_column/rds_context_copy.sv: $(SURVIVORS)/first_column/mutant.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(SURVIVOR_DIR)/error_sync/rds_live_copy.sv: $(SURVIVORS)/error_sync/mutant.sed rtl/rds_live.sv rtl/rds_sync.sv
	$(call edited_copy,$<,rtl/rds_live.sv rtl/rds_sync.sv,$@)

$(SURVIVOR_DIR)/read_pin/rds_live_copy.sv: $(SURVIVORS)/read_pin/mutant.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

# fault cases
# the first-column edit with the other states clearing the flag
$(SURVIVOR_DIR)/first_column_fault/rds_context_copy.sv: $(SURVIVORS)/first_column/value_fault.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

# a read side that leaves the cleared state three cycles sooner
$(SURVIVOR_DIR)/error_sync_fault/rds_live.sv: $(SURVIVORS)/error_sync/settle_fault.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

$(SURVIVOR_DIR)/error_sync_fault/rds_live_copy.sv: $(SURVIVORS)/error_sync/mutant.sed \
		$(SURVIVOR_DIR)/error_sync_fault/rds_live.sv rtl/rds_sync.sv
	$(call edited_copy,$<,$(SURVIVOR_DIR)/error_sync_fault/rds_live.sv rtl/rds_sync.sv,$@)

SURVIVOR_COPIES := $(addprefix $(SURVIVOR_DIR)/,first_column/rds_context_copy.sv error_sync/rds_live_copy.sv \
    read_pin/rds_live_copy.sv first_column_fault/rds_context_copy.sv error_sync_fault/rds_live.sv \
    error_sync_fault/rds_live_copy.sv)

# each proof shows that its mutant changes no port of the unit, and each fault case that the same
# harness finds a port that differs
define survivor_proofs
	$(call proof,$(FIRST_COLUMN_SBY),prove,survivor_first_column)
	$(call proof,$(ERROR_SYNC_SBY),prove,survivor_error_sync)
	$(call proof,$(READ_PIN_SBY),prove,survivor_read_pin)
endef

define survivor_faults
	$(call counterexample,$(FIRST_COLUMN_SBY),fault,survivor_first_column_fault,$(SURVIVORS)/first_column/first_column_harness.sv,desc\[0\] == desc\[1\])
	$(call counterexample,$(ERROR_SYNC_SBY),fault,survivor_error_sync_fault,$(SURVIVORS)/error_sync/error_sync_harness.sv,live_err\[0\] == live_err\[1\])
	$(call counterexample,$(READ_PIN_SBY),fault,survivor_read_pin_fault,$(SURVIVORS)/read_pin/read_pin_harness.sv,l_data\[0\] == l_data\[1\])
endef

# the walker alone, checking each row's byte count and column flags against the column table
COLUMN_BENCH := $(VERIFY_DIR)/column_bytes
COLUMN_SOURCES := rtl/rds_pkg.sv rtl/rds_clock_gate.sv tb/cells/icg_model.sv $(SURVIVORS)/column_bytes/column_bytes_tb.sv

$(COLUMN_BENCH)/mutant/rds_context.sv: $(SURVIVORS)/column_bytes/mutant.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

# $(call column_build,CONTEXT_SOURCE,FOLDER)
define column_build
	@mkdir -p $(2)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module column_bytes_tb -j $(BENCH_JOBS) \
	    --Mdir $(2)/obj $(COLUMN_SOURCES) $(1) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

$(COLUMN_BENCH)/rtl/obj/Vcolumn_bytes_tb: $(COLUMN_SOURCES) rtl/rds_context.sv
	$(call column_build,rtl/rds_context.sv,$(COLUMN_BENCH)/rtl)

$(COLUMN_BENCH)/mutant/obj/Vcolumn_bytes_tb: $(COLUMN_SOURCES) $(COLUMN_BENCH)/mutant/rds_context.sv
	$(call column_build,$(COLUMN_BENCH)/mutant/rds_context.sv,$(COLUMN_BENCH)/mutant)

# a run passes only when its last line is BENCH PASS
# $(call column_run,FOLDER)
define column_run
$(1)/obj/Vcolumn_bytes_tb > $(1)/run.log 2>&1; \
code=$$?; \
last=$$(grep -v -e '^- ' $(1)/run.log | grep -v '^\s*$$' | tail -n 1); \
test $$code -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/run.log
endef

check-column-bytes: $(COLUMN_BENCH)/rtl/obj/Vcolumn_bytes_tb
	@if $(call column_run,$(COLUMN_BENCH)/rtl); then \
	    grep '^width' $(COLUMN_BENCH)/rtl/run.log; echo "check-column-bytes: passed"; \
	else \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' $(COLUMN_BENCH)/rtl/run.log; \
	    echo "check-column-bytes: failed, see $(COLUMN_BENCH)/rtl/run.log"; exit 1; \
	fi

# the survivor of the seed-3 draw, with the S_COLUMN match of col_bytes inverted, must fail on the
# first row of a last column that follows a middle one
check-column-bytes-mutant: $(COLUMN_BENCH)/mutant/obj/Vcolumn_bytes_tb
	@if $(call column_run,$(COLUMN_BENCH)/mutant); then \
	    echo "check-column-bytes-mutant: the copy with the mutant passed, see $(COLUMN_BENCH)/mutant/run.log"; exit 1; \
	fi; \
	grep -m 3 'BENCH FAIL' $(COLUMN_BENCH)/mutant/run.log; \
	grep -q 'width 336 format 0 column 2 row 0: bytes 160' $(COLUMN_BENCH)/mutant/run.log || \
	    { echo "check-column-bytes-mutant: no error on the last column's first row, see $(COLUMN_BENCH)/mutant/run.log"; exit 1; }; \
	echo "check-column-bytes-mutant: the copy with the mutant failed as expected"

check-survivors: $(SURVIVOR_COPIES) check-column-bytes check-column-bytes-mutant
	$(survivor_proofs)
	$(survivor_faults)

check-survivors-fault: $(SURVIVOR_COPIES) check-column-bytes-mutant
	$(survivor_faults)
