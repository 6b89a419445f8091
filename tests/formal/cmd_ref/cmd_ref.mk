CMD_REF_PROOF := tests/formal/cmd_ref
CMD_REF_SBY = $(CMD_REF_PROOF)/cmd_ref.sby

$(FORMAL_DIR)/rds_cmd_open.sv: $(CMD_REF_PROOF)/open.sed rtl/rds_cmd.sv
	$(call edited_copy,$<,rtl/rds_cmd.sv,$@)

$(FORMAL_DIR)/as_built/rds_cmd_open.sv: $(CMD_REF_PROOF)/as_built.sed rtl/rds_cmd.sv
	$(call edited_copy,$<,rtl/rds_cmd.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_cmd.sv: $(CMD_REF_PROOF)/widen_fault.sed rtl/rds_cmd.sv
	$(call edited_copy,$<,rtl/rds_cmd.sv,$@)

$(FORMAL_DIR)/widen_fault/rds_cmd_open.sv: $(CMD_REF_PROOF)/open.sed $(FORMAL_DIR)/widen_fault/rds_cmd.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/widen_fault/rds_cmd.sv,$@)

CMD_REF_COPIES := $(addprefix $(FORMAL_DIR)/,rds_clock_gate_se_inverted.sv rds_cmd_open.sv as_built/rds_cmd_open.sv \
    widen_fault/rds_cmd.sv widen_fault/rds_cmd_open.sv)

.PHONY: formal-cmd-ref
formal-cmd-ref: $(CMD_REF_COPIES)
	$(call proof,$(CMD_REF_SBY),prove,cmd_ref)
	$(call proof,$(CMD_REF_SBY),as_built,cmd_ref_as_built)
	$(call counterexample,$(CMD_REF_SBY),widen_fault,cmd_ref_widen_fault,$(CMD_REF_PROOF)/cmd_ref_harness.sv,cmd_rsp_tdata\[0\])
