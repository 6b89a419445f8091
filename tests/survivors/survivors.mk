SURVIVORS := tests/survivors
SURVIVOR_DIR := $(FORMAL_DIR)/survivors
FIRST_COLUMN_SBY = $(SURVIVORS)/first_column/first_column.sby
ERROR_SYNC_SBY = $(SURVIVORS)/error_sync/error_sync.sby
READ_PIN_SBY = $(SURVIVORS)/read_pin/read_pin.sby
COLUMN_FLAG_SBY = $(SURVIVORS)/column_flag/column_flag.sby

.PHONY: check-survivors check-survivors-fault check-walker-columns check-walker-mutants check-column-flag \
    check-column-flag-fault

# copies with a surviving mutant planted
$(SURVIVOR_DIR)/first_column/rds_context_copy.sv: $(SURVIVORS)/first_column/mutant.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(SURVIVOR_DIR)/error_sync/rds_live_copy.sv: $(SURVIVORS)/error_sync/mutant.sed rtl/rds_live.sv rtl/rds_sync.sv
	$(call edited_copy,$<,rtl/rds_live.sv rtl/rds_sync.sv,$@)

$(SURVIVOR_DIR)/read_pin/rds_live_copy.sv: $(SURVIVORS)/read_pin/mutant.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

$(SURVIVOR_DIR)/column_flag/rds_context_copy.sv: $(SURVIVORS)/column_flag/mutant.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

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

# the row-flag edit with the flag taken from the current column
$(SURVIVOR_DIR)/column_flag_fault/rds_context_copy.sv: $(SURVIVORS)/column_flag/x0_fault.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

SURVIVOR_COPIES := $(addprefix $(SURVIVOR_DIR)/,first_column/rds_context_copy.sv error_sync/rds_live_copy.sv \
    read_pin/rds_live_copy.sv first_column_fault/rds_context_copy.sv error_sync_fault/rds_live.sv \
    error_sync_fault/rds_live_copy.sv column_flag/rds_context_copy.sv column_flag_fault/rds_context_copy.sv)

# each proof shows that its mutant changes no port of the unit, and each fault case that the same
# harness finds a port that differs
define survivor_proofs
	$(call proof,$(FIRST_COLUMN_SBY),prove,survivor_first_column)
	$(call proof,$(ERROR_SYNC_SBY),prove,survivor_error_sync)
	$(call proof,$(READ_PIN_SBY),prove,survivor_read_pin)
	$(call proof,$(COLUMN_FLAG_SBY),prove,survivor_column_flag)
endef

define survivor_faults
	$(call counterexample,$(FIRST_COLUMN_SBY),fault,survivor_first_column_fault,$(SURVIVORS)/first_column/first_column_harness.sv,desc\[0\] == desc\[1\])
	$(call counterexample,$(ERROR_SYNC_SBY),fault,survivor_error_sync_fault,$(SURVIVORS)/error_sync/error_sync_harness.sv,live_err\[0\] == live_err\[1\])
	$(call counterexample,$(READ_PIN_SBY),fault,survivor_read_pin_fault,$(SURVIVORS)/read_pin/read_pin_harness.sv,l_data\[0\] == l_data\[1\])
	$(call counterexample,$(COLUMN_FLAG_SBY),fault,survivor_column_flag_fault,$(SURVIVORS)/column_flag/column_flag_harness.sv,desc\[0\] == desc\[1\])
endef

# the walker alone, checking each row's byte count and column flags against the column table
WALKER_BENCH := $(VERIFY_DIR)/walker_columns
WALKER_SOURCES := rtl/rds_pkg.sv rtl/rds_clock_gate.sv tb/cells/icg_model.sv $(SURVIVORS)/walker_columns/walker_columns_tb.sv

# seed-3 survivors: col_bytes' S_COLUMN match inverted, and x0[15] stuck at 0 in x0_plus
$(WALKER_BENCH)/column_bytes/rds_context.sv: $(SURVIVORS)/walker_columns/column_bytes.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(WALKER_BENCH)/x0_bit15/rds_context.sv: $(SURVIVORS)/walker_columns/x0_bit15.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

# $(call walker_build,CONTEXT_SOURCE,FOLDER)
define walker_build
	@mkdir -p $(2)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module walker_columns_tb -j $(BENCH_JOBS) \
	    --Mdir $(2)/obj $(WALKER_SOURCES) $(1) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

$(WALKER_BENCH)/rtl/obj/Vwalker_columns_tb: $(WALKER_SOURCES) rtl/rds_context.sv
	$(call walker_build,rtl/rds_context.sv,$(WALKER_BENCH)/rtl)

$(WALKER_BENCH)/%/obj/Vwalker_columns_tb: $(WALKER_SOURCES) $(WALKER_BENCH)/%/rds_context.sv
	$(call walker_build,$(WALKER_BENCH)/$*/rds_context.sv,$(WALKER_BENCH)/$*)

# a run passes only when its last line is BENCH PASS
# $(call walker_run,FOLDER)
define walker_run
$(1)/obj/Vwalker_columns_tb > $(1)/run.log 2>&1; \
code=$$?; \
last=$$(grep -v -e '^- ' $(1)/run.log | grep -v '^\s*$$' | tail -n 1); \
test $$code -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/run.log
endef

# a copy with a mutant must fail with an error that matches PATTERN
# $(call walker_mutant,NAME,PATTERN)
define walker_mutant
	@if $(call walker_run,$(WALKER_BENCH)/$(1)); then \
	    echo "check-walker-mutants: the copy with $(1) passed, see $(WALKER_BENCH)/$(1)/run.log"; exit 1; \
	fi; \
	grep -m 3 'BENCH FAIL' $(WALKER_BENCH)/$(1)/run.log; \
	grep -q '$(2)' $(WALKER_BENCH)/$(1)/run.log || \
	    { echo "check-walker-mutants: no error '$(2)' with $(1), see $(WALKER_BENCH)/$(1)/run.log"; exit 1; }; \
	echo "check-walker-mutants: the copy with $(1) failed as expected"
endef

check-walker-columns: $(WALKER_BENCH)/rtl/obj/Vwalker_columns_tb
	@if $(call walker_run,$(WALKER_BENCH)/rtl); then \
	    grep '^width' $(WALKER_BENCH)/rtl/run.log; echo "check-walker-columns: passed"; \
	else \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' $(WALKER_BENCH)/rtl/run.log; \
	    echo "check-walker-columns: failed, see $(WALKER_BENCH)/rtl/run.log"; exit 1; \
	fi

# the first row of a last column after a middle one, and the column after x0 = 32,768
check-walker-mutants: $(WALKER_BENCH)/column_bytes/obj/Vwalker_columns_tb $(WALKER_BENCH)/x0_bit15/obj/Vwalker_columns_tb
	$(call walker_mutant,column_bytes,width 336 format 0 column 2 row 0: bytes 160)
	$(call walker_mutant,x0_bit15,width 33024 format 2 column 257 row 0)

# the row-flag survivor alone
check-column-flag: $(SURVIVOR_DIR)/column_flag/rds_context_copy.sv
	$(call proof,$(COLUMN_FLAG_SBY),prove,survivor_column_flag)

check-column-flag-fault: $(SURVIVOR_DIR)/column_flag_fault/rds_context_copy.sv
	$(call counterexample,$(COLUMN_FLAG_SBY),fault,survivor_column_flag_fault,$(SURVIVORS)/column_flag/column_flag_harness.sv,desc\[0\] == desc\[1\])

check-survivors: $(SURVIVOR_COPIES) check-walker-columns check-walker-mutants
	$(survivor_proofs)
	$(survivor_faults)

check-survivors-fault: $(SURVIVOR_COPIES) check-walker-mutants
	$(survivor_faults)

# the fetch engine alone across a core reset that leaves ID 5 complete and unreleased
FETCH_RESET_BENCH := $(VERIFY_DIR)/fetch_id_reset
FETCH_RESET_SOURCES := rtl/rds_pkg.sv rtl/rds_clock_gate.sv rtl/rds_regfile_128x64.sv model/fakeregfile_128x64.sv \
    tb/cells/icg_model.sv $(SURVIVORS)/fetch_id_reset/id_reset_tb.sv

# seed-3 survivor: ID 5's gate enable without the reset term
$(FETCH_RESET_BENCH)/id5_reset/rds_fetch.sv: $(SURVIVORS)/fetch_id_reset/id5_reset.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

# $(call fetch_reset_build,FETCH_SOURCE,FOLDER)
define fetch_reset_build
	@mkdir -p $(2)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module id_reset_tb -j $(BENCH_JOBS) \
	    --Mdir $(2)/obj $(FETCH_RESET_SOURCES) $(1) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

$(FETCH_RESET_BENCH)/rtl/obj/Vid_reset_tb: $(FETCH_RESET_SOURCES) rtl/rds_fetch.sv
	$(call fetch_reset_build,rtl/rds_fetch.sv,$(FETCH_RESET_BENCH)/rtl)

$(FETCH_RESET_BENCH)/id5_reset/obj/Vid_reset_tb: $(FETCH_RESET_SOURCES) $(FETCH_RESET_BENCH)/id5_reset/rds_fetch.sv
	$(call fetch_reset_build,$(FETCH_RESET_BENCH)/id5_reset/rds_fetch.sv,$(FETCH_RESET_BENCH)/id5_reset)

# a run passes only when its last line is BENCH PASS
# $(call fetch_reset_run,FOLDER)
define fetch_reset_run
$(1)/obj/Vid_reset_tb > $(1)/run.log 2>&1; \
code=$$?; \
last=$$(grep -v -e '^- ' $(1)/run.log | grep -v '^\s*$$' | tail -n 1); \
test $$code -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/run.log
endef

.PHONY: check-fetch-id-reset check-fetch-id-reset-mutant

check-survivors: check-fetch-id-reset check-fetch-id-reset-mutant
check-survivors-fault: check-fetch-id-reset-mutant

check-fetch-id-reset: $(FETCH_RESET_BENCH)/rtl/obj/Vid_reset_tb
	@if $(call fetch_reset_run,$(FETCH_RESET_BENCH)/rtl); then \
	    grep -e '^first job' -e '^second job' $(FETCH_RESET_BENCH)/rtl/run.log; echo "check-fetch-id-reset: passed"; \
	else \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' $(FETCH_RESET_BENCH)/rtl/run.log; \
	    echo "check-fetch-id-reset: failed, see $(FETCH_RESET_BENCH)/rtl/run.log"; exit 1; \
	fi

# the copy releases the reused ID 5 on its stale done flag, before its beats arrive
check-fetch-id-reset-mutant: $(FETCH_RESET_BENCH)/id5_reset/obj/Vid_reset_tb
	@if $(call fetch_reset_run,$(FETCH_RESET_BENCH)/id5_reset); then \
	    echo "check-fetch-id-reset-mutant: the copy passed, see $(FETCH_RESET_BENCH)/id5_reset/run.log"; exit 1; \
	fi; \
	grep -m 3 'BENCH FAIL' $(FETCH_RESET_BENCH)/id5_reset/run.log; \
	grep -q 'BENCH FAIL .*row 5 beat 0 .*expected' $(FETCH_RESET_BENCH)/id5_reset/run.log || \
	    { echo "check-fetch-id-reset-mutant: no data error on row 5, see $(FETCH_RESET_BENCH)/id5_reset/run.log"; exit 1; }; \
	echo "check-fetch-id-reset-mutant: the copy failed as expected"

# the fetch engine at rds's sizes with each ID's issued flag reset to 1, a survivor of rds's draw
FETCH_ISSUED_SBY = $(SURVIVORS)/fetch_issued_reset/fetch_issued_reset.sby

$(SURVIVOR_DIR)/issued_reset_one/rds_fetch_copy.sv: $(SURVIVORS)/fetch_issued_reset/issued_reset_one.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

# the same copy with the flag also set at allocation
$(SURVIVOR_DIR)/issued_alloc_fault/rds_fetch_copy.sv: $(SURVIVORS)/fetch_issued_reset/issued_alloc_fault.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

.PHONY: check-fetch-issued-reset check-fetch-issued-reset-fault

check-survivors: check-fetch-issued-reset check-fetch-issued-reset-fault
check-survivors-fault: check-fetch-issued-reset-fault

check-fetch-issued-reset: $(SURVIVOR_DIR)/issued_reset_one/rds_fetch_copy.sv
	$(call proof,$(FETCH_ISSUED_SBY),prove,survivor_fetch_issued_reset)

check-fetch-issued-reset-fault: $(SURVIVOR_DIR)/issued_alloc_fault/rds_fetch_copy.sv
	$(call counterexample,$(FETCH_ISSUED_SBY),fault,survivor_fetch_issued_reset_fault,$(SURVIVORS)/fetch_issued_reset/fetch_issued_reset_harness.sv,\[0\] == [a-z_]+\[1\])
