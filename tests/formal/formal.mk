FORMAL_DIR ?= build/formal
# the fetch engine at rds_deep's sizes takes up to 14 minutes on a loaded machine
FORMAL_TIMEOUT ?= 1800
SBY ?= sby

GATE_PROOF := tests/formal/context_gate
RING_PHASE_PROOF := tests/formal/ring_check_phase
ORDER_PROOF := tests/formal/deadline_order
SUM_PROOF := tests/formal/fast_sum
GATE_SBY = $(GATE_PROOF)/context_gate.sby
RING_PHASE_SBY = $(RING_PHASE_PROOF)/ring_check_phase.sby
ORDER_SBY = $(ORDER_PROOF)/deadline_order.sby
SUM_SBY = $(SUM_PROOF)/fast_sum.sby

.PHONY: check-formal

# copies of the RTL edited by a sed script, in which every line of the script changes exactly one line
# $(call edited_copy,SED_SCRIPT,SOURCES,OUTPUT)
define edited_copy
	@mkdir -p $(dir $(3))
	cat $(2) | sed -f $(1) > $(3).tmp
	@changed=$$(cat $(2) | diff - $(3).tmp | grep -c '^>'); \
	test "$$changed" -eq "$$(grep -c . $(1))" || { echo "$(3): $(1) changed $$changed lines"; exit 1; }
	@mv $(3).tmp $(3)
endef

# surviving mutants
$(FORMAL_DIR)/rds_context_line_reset.sv: $(GATE_PROOF)/line_reset.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(FORMAL_DIR)/rds_ring_check_phase.sv: $(RING_PHASE_PROOF)/mutant.sed rtl/rds_ring_check.sv
	$(call edited_copy,$<,rtl/rds_ring_check.sv,$@)

# fault cases
# a ring checker that keeps chosen_base from one check into the next
$(FORMAL_DIR)/stale_base_fault/rds_ring_check_phase.sv: $(RING_PHASE_PROOF)/stale_base_fault.sed rtl/rds_ring_check.sv
	$(call edited_copy,$<,rtl/rds_ring_check.sv,$@)

# a deadline compare narrowed to 33 bits
$(FORMAL_DIR)/narrow_compare/rds_deadline_order.sv: $(ORDER_PROOF)/narrow_compare.sed rtl/rds_deadline_order.sv
	$(call edited_copy,$<,rtl/rds_deadline_order.sv,$@)

# prefix sums with a propagate term dropped at one level
$(FORMAL_DIR)/prefix_fault/rds_pkg.sv: $(SUM_PROOF)/prefix_fault.sed rtl/rds_pkg.sv
	$(call edited_copy,$<,rtl/rds_pkg.sv,$@)

# the gates held open by a release proof
$(FORMAL_DIR)/rds_clock_gate_se_inverted.sv: tests/formal/clock_gate/se_inverted.sed rtl/rds_clock_gate.sv
	$(call edited_copy,$<,rtl/rds_clock_gate.sv,$@)

FORMAL_COPIES := $(addprefix $(FORMAL_DIR)/,rds_context_line_reset.sv rds_ring_check_phase.sv \
    stale_base_fault/rds_ring_check_phase.sv narrow_compare/rds_deadline_order.sv prefix_fault/rds_pkg.sv)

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

# every proof with the counterexample that its faulty input leads to, in groups that make -j runs
# side by side: each changed unit against release 3.0 (the fetch engine at rds's and at rds_deep's
# sizes apart), and the other proofs in one
define formal_other
	$(call proof,$(GATE_SBY),line_reset,context_line_reset)
	$(call proof,$(RING_PHASE_SBY),prove,ring_check_phase)
	$(call proof,$(ORDER_SBY),prove,deadline_order)
	$(call proof,$(ORDER_SBY),hold,deadline_hold)
	$(call proof,$(SUM_SBY),prove,fast_sum)
	$(call counterexample,$(RING_PHASE_SBY),fault,ring_check_phase_fault,$(RING_PHASE_PROOF)/ring_check_phase_harness.sv,pass)
	$(call counterexample,$(ORDER_SBY),fault,deadline_order_fault,$(ORDER_PROOF)/deadline_order_harness.sv,desc_ready\[[01]\])
	$(call counterexample,$(ORDER_SBY),stale,deadline_order_stale,$(ORDER_PROOF)/deadline_order_harness.sv,desc_ready ==)
	$(call counterexample,$(ORDER_SBY),hold_fault,deadline_hold_fault,$(ORDER_PROOF)/deadline_hold_harness.sv,settled ==)
	$(call counterexample,$(SUM_SBY),fault,fast_sum_fault,$(SUM_PROOF)/fast_sum_harness.sv,sum == expected)
endef

.PHONY: formal-other

RELEASE_PROOFS := formal-fetch-ref formal-fetch-deep-ref formal-live-ref formal-context-ref formal-stitch-ref \
    formal-unpack-ref formal-isp-out-ref formal-cmd-ref

check-formal: formal-other $(RELEASE_PROOFS) check-eco2-context check-eco2-context-fault

formal-other: $(FORMAL_COPIES)
	$(formal_other)

# proofs against release 3.0, a make fragment each
-include $(wildcard tests/formal/*_ref/*.mk)

# ECO 3.2's context unit against release 3.1's, on the copy that the ECO's patches make
ECO2_CONTEXT_PROOF := tests/formal/eco2_context
ECO2_CONTEXT_SBY = $(ECO2_CONTEXT_PROOF)/eco2_context.sby
ECO2_CONTEXT_DIR := build/formal_eco2
ECO2_CONTEXT_FAULTS := ungated_fault bit33_fault

# the patched unit is read with release 3.1's package and clock gate, so a patch may not change them
$(ECO2_CONTEXT_DIR)/rds_context_eco2.sv: $(ECO2_CONTEXT_PROOF)/rename.sed build/eco2/src/applied
	@for file in rds_pkg.sv rds_clock_gate.sv; do \
	    cmp -s rtl/$$file build/eco2/src/rtl/$$file || { echo "$@: the ECO changes rtl/$$file"; exit 1; }; \
	done
	$(call edited_copy,$<,build/eco2/src/rtl/rds_context.sv,$@)

$(addprefix $(ECO2_CONTEXT_DIR)/,$(addsuffix /rds_context_eco2.sv,$(ECO2_CONTEXT_FAULTS))): \
		$(ECO2_CONTEXT_DIR)/%/rds_context_eco2.sv: $(ECO2_CONTEXT_PROOF)/%.sed $(ECO2_CONTEXT_DIR)/rds_context_eco2.sv
	$(call edited_copy,$<,$(ECO2_CONTEXT_DIR)/rds_context_eco2.sv,$@)

.PHONY: check-eco2-context check-eco2-context-fault
check-eco2-context check-eco2-context-fault: override FORMAL_DIR = $(ECO2_CONTEXT_DIR)

check-eco2-context: $(ECO2_CONTEXT_DIR)/rds_context_eco2.sv
	$(call proof,$(ECO2_CONTEXT_SBY),prove,eco2_context)

check-eco2-context-fault: $(addprefix $(ECO2_CONTEXT_DIR)/,$(addsuffix /rds_context_eco2.sv,$(ECO2_CONTEXT_FAULTS)))
	$(call counterexample,$(ECO2_CONTEXT_SBY),ungated_fault,eco2_context_ungated_fault,$(ECO2_CONTEXT_PROOF)/eco2_context_harness.sv,st_flags|st_state|end_flags)
	$(call counterexample,$(ECO2_CONTEXT_SBY),bit33_fault,eco2_context_bit33_fault,$(ECO2_CONTEXT_PROOF)/eco2_context_harness.sv,st_flags|st_state|end_flags)
