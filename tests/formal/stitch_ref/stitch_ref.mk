STITCH_REF_PROOF := tests/formal/stitch_ref
STITCH_REF_SBY = $(STITCH_REF_PROOF)/stitch_ref.sby

$(FORMAL_DIR)/rds_stitch_open.sv: $(STITCH_REF_PROOF)/open.sed rtl/rds_stitch.sv
	$(call edited_copy,$<,rtl/rds_stitch.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_stitch.sv: $(STITCH_REF_PROOF)/widen_fault.sed rtl/rds_stitch.sv
	$(call edited_copy,$<,rtl/rds_stitch.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_stitch_open.sv: $(STITCH_REF_PROOF)/open.sed $(FORMAL_DIR)/widen_fault/rds_stitch.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/widen_fault/rds_stitch.sv,$@)

STITCH_REF_COPIES := $(addprefix $(FORMAL_DIR)/,rds_clock_gate_se_inverted.sv rds_stitch_open.sv \
    widen_fault/rds_stitch.sv widen_fault/rds_stitch_open.sv)

.PHONY: formal-stitch-ref
formal-stitch-ref: $(STITCH_REF_COPIES)
	$(call proof,$(STITCH_REF_SBY),prove,stitch_ref)
	$(call counterexample,$(STITCH_REF_SBY),widen_fault,stitch_ref_widen_fault,$(STITCH_REF_PROOF)/stitch_ref_harness.sv,t_(data|tid|user|last)\[0\])
