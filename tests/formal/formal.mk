FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 900
SBY ?= sby

UNPACK_PROOF := tests/formal/unpack_bit159
GATE_PROOF := tests/formal/context_gate
UNPACK_SBY = $(UNPACK_PROOF)/unpack_bit159.sby
GATE_SBY = $(GATE_PROOF)/context_gate.sby
GATE_FAULT_PATTERN = st_tiles

.PHONY: check-formal check-formal-fault

# copies of the RTL edited by a sed script, in which every line of the script changes exactly one line
# $(call edited_copy,SED_SCRIPT,SOURCES,OUTPUT)
define edited_copy
	@mkdir -p $(dir $(3))
	cat $(2) | sed -f $(1) > $(3).tmp
	@changed=$$(cat $(2) | diff - $(3).tmp | grep -c '^>'); \
	test "$$changed" -eq "$$(grep -c . $(1))" || { echo "$(3): $(1) changed $$changed lines"; exit 1; }
	@mv $(3).tmp $(3)
endef

# the edited copies that the proofs and fault cases read, made in FOLDER from the RTL in RTL_FOLDER
# $(call formal_copies,FOLDER,RTL_FOLDER)
define formal_copies
$(1)/rds_unpack_bit159.sv: $(UNPACK_PROOF)/mutant.sed $(2)/rds_unpack.sv
	$$(call edited_copy,$$<,$(2)/rds_unpack.sv,$$@)

$(1)/align_fault/rds_context.sv: $(UNPACK_PROOF)/align_fault.sed $(2)/rds_context.sv
	$$(call edited_copy,$$<,$(2)/rds_context.sv,$$@)

$(1)/rds_context_se_inverted.sv: $(GATE_PROOF)/se_inverted.sed $(2)/rds_context.sv $(2)/rds_clock_gate.sv
	$$(call edited_copy,$$<,$(2)/rds_context.sv $(2)/rds_clock_gate.sv,$$@)

$(1)/enable_fault/rds_context.sv: $(GATE_PROOF)/enable_fault.sed $(2)/rds_context.sv
	$$(call edited_copy,$$<,$(2)/rds_context.sv,$$@)

$(1)/enable_fault/rds_context_se_inverted.sv: $(GATE_PROOF)/se_inverted.sed $(1)/enable_fault/rds_context.sv $(2)/rds_clock_gate.sv
	$$(call edited_copy,$$<,$(1)/enable_fault/rds_context.sv $(2)/rds_clock_gate.sv,$$@)
endef

formal_copy_files = $(addprefix $(1)/,rds_unpack_bit159.sv align_fault/rds_context.sv rds_context_se_inverted.sv \
    enable_fault/rds_context.sv enable_fault/rds_context_se_inverted.sv)

$(eval $(call formal_copies,$(FORMAL_DIR),rtl))
FORMAL_COPIES := $(call formal_copy_files,$(FORMAL_DIR))

# one task of a proof, run from the repository root, which the sby files' paths start from
# $(call sby_task,SBY_FILE,TASK,RUN_NAME)
define sby_task
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); status=0; \
	FORMAL_DIR=$(abspath $(FORMAL_DIR)) timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/$(3) $(1) $(2) \
	    > $(FORMAL_DIR)/$(3).log 2>&1 || status=$$?; \
	grep -E 'summary: |DONE' $(FORMAL_DIR)/$(3).log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	test $$status -ne 124 || echo "$(3): no result within $(FORMAL_TIMEOUT) s"; \
	echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s, log $(FORMAL_DIR)/$(3).log"; \
	echo $$status > $(FORMAL_DIR)/$(3).status
endef

# a proof passes only as a complete k-induction
# $(call proof,SBY_FILE,TASK,RUN_NAME)
define proof
	$(call sby_task,$(1),$(2),$(3))
	@test "$$(cat $(FORMAL_DIR)/$(3).status)" -eq 0 && \
	    grep -q 'summary: successful proof by k-induction' $(FORMAL_DIR)/$(3).log && \
	    grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$(3).log || { echo "$(3): not proved"; exit 1; }
endef

# a fault case passes only with a counterexample on an assertion whose source line matches PATTERN
# $(call counterexample,SBY_FILE,TASK,RUN_NAME,HARNESS,PATTERN)
define counterexample
	$(call sby_task,$(1),$(2),$(3))
	@test "$$(cat $(FORMAL_DIR)/$(3).status)" -eq 2 && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/$(3).log || \
	    { echo "$(3): no counterexample"; exit 1; }
	@found=0; \
	for line in $$(sed -n 's/.*failed assertion .* at $(notdir $(4)):\([0-9]*\)\..*/\1/p' $(FORMAL_DIR)/$(3).log); do \
	    source=$$(sed -n "$${line}p" $(4)); \
	    echo "$(3): failed at line $$line:$$source"; \
	    if echo "$$source" | grep -Eq '$(5)'; then found=1; fi; \
	done; \
	test $$found -eq 1 || { echo "$(3): no failed assertion on $(5)"; exit 1; }; \
	echo "$(3): refused as expected"
endef

# each proof must also give the counterexample that a faulty input leads to
define formal_faults
	$(call counterexample,$(UNPACK_SBY),walker_fault,walker_start_fault,$(UNPACK_PROOF)/walker_start_harness.sv,frame_addr)
	$(call counterexample,$(UNPACK_SBY),fault,unpack_bit159_fault,$(UNPACK_PROOF)/unpack_bit159_harness.sv,pix_data)
	$(call counterexample,$(GATE_SBY),fault,context_gate_fault,$(GATE_PROOF)/context_gate_harness.sv,$(GATE_FAULT_PATTERN))
endef

define formal_proofs
	$(call proof,$(UNPACK_SBY),walker,walker_start)
	$(call proof,$(UNPACK_SBY),prove,unpack_bit159)
	$(call proof,$(GATE_SBY),prove,context_gate)
endef

check-formal: $(FORMAL_COPIES)
	$(formal_proofs)
	$(formal_faults)

check-formal-fault: $(FORMAL_COPIES)
	$(formal_faults)
