UNPACK_REF_PROOF := tests/formal/unpack_ref
UNPACK_REF_SBY = $(UNPACK_REF_PROOF)/unpack_ref.sby

$(FORMAL_DIR)/rds_unpack_open.sv: $(UNPACK_REF_PROOF)/open.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

$(FORMAL_DIR)/as_built/rds_unpack_open.sv: $(UNPACK_REF_PROOF)/as_built.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_unpack.sv: $(UNPACK_REF_PROOF)/widen_fault.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_unpack_open.sv: $(UNPACK_REF_PROOF)/open.sed $(FORMAL_DIR)/widen_fault/rds_unpack.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/widen_fault/rds_unpack.sv,$@)

$(FORMAL_DIR)/narrow_fault/rds_unpack.sv: $(UNPACK_REF_PROOF)/narrow_fault.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

$(FORMAL_DIR)/narrow_fault/rds_unpack_open.sv: $(UNPACK_REF_PROOF)/as_built.sed $(FORMAL_DIR)/narrow_fault/rds_unpack.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/narrow_fault/rds_unpack.sv,$@)

UNPACK_REF_COPIES := $(addprefix $(FORMAL_DIR)/,rds_clock_gate_se_inverted.sv rds_unpack_open.sv as_built/rds_unpack_open.sv \
    widen_fault/rds_unpack.sv widen_fault/rds_unpack_open.sv narrow_fault/rds_unpack.sv narrow_fault/rds_unpack_open.sv)

.PHONY: formal-unpack-ref
formal-unpack-ref: $(UNPACK_REF_COPIES)
	$(call proof,$(UNPACK_REF_SBY),prove,unpack_ref)
	$(call proof,$(UNPACK_REF_SBY),as_built,unpack_ref_as_built)
	$(call counterexample,$(UNPACK_REF_SBY),widen_fault,unpack_ref_widen_fault,$(UNPACK_REF_PROOF)/unpack_ref_harness.sv,pix_(data|first|last|desc)\[0\])
	$(call counterexample,$(UNPACK_REF_SBY),narrow_fault,unpack_ref_narrow_fault,$(UNPACK_REF_PROOF)/unpack_ref_harness.sv,pix_(data|first|last|desc)\[0\])
