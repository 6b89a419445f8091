LIVE_REF_PROOF := tests/formal/live_ref
LIVE_REF_SBY = $(LIVE_REF_PROOF)/live_ref.sby
LIVE_REF_FAULTS := widen_fault pad_write_fault

# release 3.0's copy with this release's cam-reset mend
$(FORMAL_DIR)/reference/rds_live_ref.sv: tests/formal/reference/live_reset_clear.sed tests/formal/reference/rds_live_ref.sv
	$(call edited_copy,$<,tests/formal/reference/rds_live_ref.sv,$@)

$(FORMAL_DIR)/rds_live_open.sv: $(LIVE_REF_PROOF)/open.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

$(FORMAL_DIR)/as_built/rds_live_open.sv: $(LIVE_REF_PROOF)/as_built.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

$(addprefix $(FORMAL_DIR)/,$(addsuffix /rds_live.sv,$(LIVE_REF_FAULTS))): $(FORMAL_DIR)/%/rds_live.sv: \
		$(LIVE_REF_PROOF)/%.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

$(addprefix $(FORMAL_DIR)/,$(addsuffix /rds_live_open.sv,$(LIVE_REF_FAULTS))): $(FORMAL_DIR)/%/rds_live_open.sv: \
		$(LIVE_REF_PROOF)/open.sed $(FORMAL_DIR)/%/rds_live.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/$*/rds_live.sv,$@)

LIVE_REF_COPIES := $(addprefix $(FORMAL_DIR)/,reference/rds_live_ref.sv rds_clock_gate_se_inverted.sv rds_live_open.sv \
    as_built/rds_live_open.sv $(foreach fault,$(LIVE_REF_FAULTS),$(fault)/rds_live.sv $(fault)/rds_live_open.sv))

.PHONY: formal-live-ref
formal-live-ref: $(LIVE_REF_COPIES)
	$(call proof,$(LIVE_REF_SBY),prove,live_ref)
	$(call proof,$(LIVE_REF_SBY),as_built,live_ref_as_built)
	$(call counterexample,$(LIVE_REF_SBY),widen_fault,live_ref_widen_fault,$(LIVE_REF_PROOF)/live_ref_harness.sv,tready\[0\]|l_(data|user|last)\[0\])
	$(call counterexample,$(LIVE_REF_SBY),pad_write_fault,live_ref_pad_write_fault,$(LIVE_REF_PROOF)/live_ref_harness.sv,l_data\[0\])
