SURVIVORS := tests/survivors
SURVIVOR_DIR := $(FORMAL_DIR)/survivors
FIRST_COLUMN_SBY = $(SURVIVORS)/first_column/first_column.sby
ERROR_SYNC_SBY = $(SURVIVORS)/error_sync/error_sync.sby
READ_PIN_SBY = $(SURVIVORS)/read_pin/read_pin.sby

.PHONY: check-survivors check-survivors-fault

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

check-survivors: $(SURVIVOR_COPIES)
	$(survivor_proofs)
	$(survivor_faults)

check-survivors-fault: $(SURVIVOR_COPIES)
	$(survivor_faults)
