CONTEXT_REF_PROOF := tests/formal/context_ref
CONTEXT_REF_SBY = $(CONTEXT_REF_PROOF)/context_ref.sby
CONTEXT_REF_FAULTS := widen_fault row_sent_fault ring_wait_fault

$(FORMAL_DIR)/rds_context_open.sv: $(CONTEXT_REF_PROOF)/open.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(FORMAL_DIR)/as_built/rds_context_open.sv: $(CONTEXT_REF_PROOF)/as_built.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(addprefix $(FORMAL_DIR)/,$(addsuffix /rds_context.sv,$(CONTEXT_REF_FAULTS))): $(FORMAL_DIR)/%/rds_context.sv: \
		$(CONTEXT_REF_PROOF)/%.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(addprefix $(FORMAL_DIR)/,$(addsuffix /rds_context_open.sv,$(CONTEXT_REF_FAULTS))): $(FORMAL_DIR)/%/rds_context_open.sv: \
		$(CONTEXT_REF_PROOF)/open.sed $(FORMAL_DIR)/%/rds_context.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/$*/rds_context.sv,$@)

CONTEXT_REF_COPIES := $(addprefix $(FORMAL_DIR)/,rds_clock_gate_se_inverted.sv rds_context_open.sv as_built/rds_context_open.sv \
    $(foreach fault,$(CONTEXT_REF_FAULTS),$(fault)/rds_context.sv $(fault)/rds_context_open.sv))

.PHONY: formal-context-ref
formal-context-ref: $(CONTEXT_REF_COPIES)
	$(call proof,$(CONTEXT_REF_SBY),prove,context_ref)
	$(call proof,$(CONTEXT_REF_SBY),as_built,context_ref_as_built)
	$(call counterexample,$(CONTEXT_REF_SBY),widen_fault,context_ref_widen_fault,$(CONTEXT_REF_PROOF)/context_ref_harness.sv,check_line_bytes\[0\])
	$(call counterexample,$(CONTEXT_REF_SBY),row_sent_fault,context_ref_row_sent_fault,$(CONTEXT_REF_PROOF)/context_ref_harness.sv,st_tiles|end_tiles)
	$(call counterexample,$(CONTEXT_REF_SBY),ring_wait_fault,context_ref_ring_wait_fault,$(CONTEXT_REF_PROOF)/context_ref_harness.sv,ack_valid)
