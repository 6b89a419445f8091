FETCH_REF_PROOF := tests/formal/fetch_ref
FETCH_REF_SBY = $(FETCH_REF_PROOF)/fetch_ref.sby
FETCH_REF_HARNESS = $(FETCH_REF_PROOF)/fetch_ref_harness.sv

# release 3.0's copy with this release's stray-beat mend
$(FORMAL_DIR)/reference/rds_fetch_ref.sv: tests/formal/reference/stray_beat.sed tests/formal/reference/rds_fetch_ref.sv
	$(call edited_copy,$<,tests/formal/reference/rds_fetch_ref.sv,$@)

$(FORMAL_DIR)/rds_fetch_open.sv: $(FETCH_REF_PROOF)/open.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(FORMAL_DIR)/as_built/rds_fetch_open.sv: $(FETCH_REF_PROOF)/as_built.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(FORMAL_DIR)/entries_open/rds_fetch_open.sv: $(FETCH_REF_PROOF)/open_entries.sed $(FORMAL_DIR)/rds_fetch_open.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/rds_fetch_open.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_fetch.sv: $(FETCH_REF_PROOF)/widen_fault.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_fetch_open.sv: $(FETCH_REF_PROOF)/open.sed $(FORMAL_DIR)/widen_fault/rds_fetch.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/widen_fault/rds_fetch.sv,$@)

$(FORMAL_DIR)/widen_fault/entries_open/rds_fetch_open.sv: $(FETCH_REF_PROOF)/open_entries.sed \
		$(FORMAL_DIR)/widen_fault/rds_fetch_open.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/widen_fault/rds_fetch_open.sv,$@)

FETCH_REF_COPIES := $(addprefix $(FORMAL_DIR)/,reference/rds_fetch_ref.sv rds_clock_gate_se_inverted.sv rds_fetch_open.sv \
    as_built/rds_fetch_open.sv widen_fault/rds_fetch.sv widen_fault/rds_fetch_open.sv)
FETCH_REF_WIDE_COPIES := $(addprefix $(FORMAL_DIR)/,entries_open/rds_fetch_open.sv \
    widen_fault/entries_open/rds_fetch_open.sv)

.PHONY: formal-fetch-ref formal-fetch-deep-ref

# rds's sizes, with the exact entry gates that rds sets and with the wide ones
formal-fetch-ref: $(FETCH_REF_COPIES) $(FETCH_REF_WIDE_COPIES)
	$(call proof,$(FETCH_REF_SBY),prove,fetch_ref)
	$(call proof,$(FETCH_REF_SBY),as_built,fetch_ref_as_built)
	$(call counterexample,$(FETCH_REF_SBY),widen_fault,fetch_ref_widen_fault,$(FETCH_REF_HARNESS),beat_data\[0\])
	$(call proof,$(FETCH_REF_SBY),prove_wide,fetch_ref_wide)
	$(call counterexample,$(FETCH_REF_SBY),widen_fault_wide,fetch_ref_wide_widen_fault,$(FETCH_REF_HARNESS),beat_data\[0\])

formal-fetch-deep-ref: $(FETCH_REF_COPIES)
	$(call proof,$(FETCH_REF_SBY),prove_deep,fetch_ref_deep)
	$(call proof,$(FETCH_REF_SBY),as_built_deep,fetch_ref_deep_as_built)
	$(call counterexample,$(FETCH_REF_SBY),widen_fault_deep,fetch_ref_deep_widen_fault,$(FETCH_REF_HARNESS),beat_data\[0\])
