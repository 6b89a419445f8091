ISP_OUT_REF_PROOF := tests/formal/isp_out_ref
ISP_OUT_REF_SBY = $(ISP_OUT_REF_PROOF)/isp_out_ref.sby

$(FORMAL_DIR)/rds_isp_out_open.sv: $(ISP_OUT_REF_PROOF)/open.sed rtl/rds_isp_out.sv
	$(call edited_copy,$<,rtl/rds_isp_out.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_isp_out.sv: $(ISP_OUT_REF_PROOF)/widen_fault.sed rtl/rds_isp_out.sv
	$(call edited_copy,$<,rtl/rds_isp_out.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_isp_out_open.sv: $(ISP_OUT_REF_PROOF)/open.sed $(FORMAL_DIR)/widen_fault/rds_isp_out.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/widen_fault/rds_isp_out.sv,$@)

# entries opened by the other entry's write
$(FORMAL_DIR)/other_entry_fault/rds_isp_out.sv: $(ISP_OUT_REF_PROOF)/entry_fault.sed rtl/rds_isp_out.sv
	$(call edited_copy,$<,rtl/rds_isp_out.sv,$@)

$(FORMAL_DIR)/other_entry_fault/rds_isp_out_open.sv: $(ISP_OUT_REF_PROOF)/open.sed $(FORMAL_DIR)/other_entry_fault/rds_isp_out.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/other_entry_fault/rds_isp_out.sv,$@)

ISP_OUT_REF_COPIES := $(addprefix $(FORMAL_DIR)/,rds_isp_out_open.sv \
    widen_fault/rds_isp_out.sv widen_fault/rds_isp_out_open.sv \
    other_entry_fault/rds_isp_out.sv other_entry_fault/rds_isp_out_open.sv)

.PHONY: formal-isp-out-ref
formal-isp-out-ref: $(ISP_OUT_REF_COPIES)
	$(call proof,$(ISP_OUT_REF_SBY),prove,isp_out_ref)
	$(call counterexample,$(ISP_OUT_REF_SBY),widen_fault,isp_out_ref_widen_fault,$(ISP_OUT_REF_PROOF)/isp_out_ref_harness.sv,isp_t(data|id|user|last)\[0\])
	$(call counterexample,$(ISP_OUT_REF_SBY),entry_fault,isp_out_ref_entry_fault,$(ISP_OUT_REF_PROOF)/isp_out_ref_harness.sv,isp_t(data|id|user|last)\[0\])
