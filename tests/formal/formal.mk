FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 900
SBY ?= sby

GATE_PROOF := tests/formal/context_gate
RING_PHASE_PROOF := tests/formal/ring_check_phase
ORDER_PROOF := tests/formal/deadline_order
SUM_PROOF := tests/formal/fast_sum
FETCH_PROOF := tests/formal/fetch_gate
FETCH_DEEP_PROOF := tests/formal/fetch_deep_gate
LIVE_PROOF := tests/formal/live_gate
STITCH_PROOF := tests/formal/stitch_gate
UNPACK_PROOF := tests/formal/unpack_gate
ISP_OUT_PROOF := tests/formal/isp_out_gate
CMD_PROOF := tests/formal/cmd_gate
GATE_SBY = $(GATE_PROOF)/context_gate.sby
RING_PHASE_SBY = $(RING_PHASE_PROOF)/ring_check_phase.sby
ORDER_SBY = $(ORDER_PROOF)/deadline_order.sby
SUM_SBY = $(SUM_PROOF)/fast_sum.sby
FETCH_SBY = $(FETCH_PROOF)/fetch_gate.sby
FETCH_DEEP_SBY = $(FETCH_DEEP_PROOF)/fetch_deep_gate.sby
LIVE_SBY = $(LIVE_PROOF)/live_gate.sby
STITCH_SBY = $(STITCH_PROOF)/stitch_gate.sby
UNPACK_SBY = $(UNPACK_PROOF)/unpack_gate.sby
ISP_OUT_SBY = $(ISP_OUT_PROOF)/isp_out_gate.sby
CMD_SBY = $(CMD_PROOF)/cmd_gate.sby

.PHONY: check-formal check-formal-fault check-formal-long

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
$(FORMAL_DIR)/rds_context_se_inverted.sv: $(GATE_PROOF)/se_inverted.sed rtl/rds_context.sv rtl/rds_clock_gate.sv
	$(call edited_copy,$<,rtl/rds_context.sv rtl/rds_clock_gate.sv,$@)

$(FORMAL_DIR)/rds_context_line_reset.sv: $(GATE_PROOF)/line_reset.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(FORMAL_DIR)/rds_ring_check_phase.sv: $(RING_PHASE_PROOF)/mutant.sed rtl/rds_ring_check.sv
	$(call edited_copy,$<,rtl/rds_ring_check.sv,$@)

# fault cases
$(FORMAL_DIR)/enable_fault/rds_context.sv: $(GATE_PROOF)/enable_fault.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(FORMAL_DIR)/enable_fault/rds_context_se_inverted.sv: $(GATE_PROOF)/se_inverted.sed \
		$(FORMAL_DIR)/enable_fault/rds_context.sv rtl/rds_clock_gate.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/enable_fault/rds_context.sv rtl/rds_clock_gate.sv,$@)

# a context whose gate is off while it waits for the ring checker
$(FORMAL_DIR)/check_ring_fault/rds_context.sv: $(GATE_PROOF)/check_ring_fault.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(FORMAL_DIR)/check_ring_fault/rds_context_se_inverted.sv: $(GATE_PROOF)/se_inverted.sed \
		$(FORMAL_DIR)/check_ring_fault/rds_context.sv rtl/rds_clock_gate.sv
	$(call edited_copy,$<,$(FORMAL_DIR)/check_ring_fault/rds_context.sv rtl/rds_clock_gate.sv,$@)

# a ring checker that keeps chosen_base from one check into the next
$(FORMAL_DIR)/stale_base_fault/rds_ring_check_phase.sv: $(RING_PHASE_PROOF)/stale_base_fault.sed rtl/rds_ring_check.sv
	$(call edited_copy,$<,rtl/rds_ring_check.sv,$@)

# a deadline compare narrowed to 33 bits
$(FORMAL_DIR)/narrow_compare/rds_deadline_order.sv: $(ORDER_PROOF)/narrow_compare.sed rtl/rds_deadline_order.sv
	$(call edited_copy,$<,rtl/rds_deadline_order.sv,$@)

# prefix sums with a propagate term dropped at one level
$(FORMAL_DIR)/prefix_fault/rds_pkg.sv: $(SUM_PROOF)/prefix_fault.sed rtl/rds_pkg.sv
	$(call edited_copy,$<,rtl/rds_pkg.sv,$@)

# units with every clock gate open
# A unit's sed script names each of its gates, and a gate that it leaves
# closed stops the build, because the proof would then pass over it.
# $(call open_copy,SED_SCRIPT,SOURCE,OUTPUT)
define open_copy
	$(call edited_copy,$(1),$(2),$(3))
	@! grep -n 'rds_clock_gate ' $(3) || { echo "$(3): the gates above are left closed"; rm -f $(3); exit 1; }
endef

$(FORMAL_DIR)/rds_clock_gate_se_inverted.sv: tests/formal/clock_gate/se_inverted.sed rtl/rds_clock_gate.sv
	$(call edited_copy,$<,rtl/rds_clock_gate.sv,$@)

$(FORMAL_DIR)/rds_%_copy.sv: tests/formal/%_gate/se_inverted.sed rtl/rds_%.sv
	$(call open_copy,$<,rtl/rds_$*.sv,$@)

# reorder read gates enabled by release_go
$(FORMAL_DIR)/read_fault/rds_fetch.sv: $(FETCH_PROOF)/read_fault.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(FORMAL_DIR)/read_fault/rds_fetch_copy.sv: $(FETCH_PROOF)/se_inverted.sed $(FORMAL_DIR)/read_fault/rds_fetch.sv
	$(call open_copy,$<,$(FORMAL_DIR)/read_fault/rds_fetch.sv,$@)

# reorder write gates enabled by the unregistered beat
$(FORMAL_DIR)/write_fault/rds_fetch.sv: $(FETCH_PROOF)/write_fault.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(FORMAL_DIR)/write_fault/rds_fetch_copy.sv: $(FETCH_PROOF)/se_inverted.sed $(FORMAL_DIR)/write_fault/rds_fetch.sv
	$(call open_copy,$<,$(FORMAL_DIR)/write_fault/rds_fetch.sv,$@)

# reorder write gates of bank 1 enabled by the writes of bank 0, at rds_deep's sizes
$(FORMAL_DIR)/bank_fault/rds_fetch.sv: $(FETCH_DEEP_PROOF)/bank_fault.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(FORMAL_DIR)/bank_fault/rds_fetch_copy.sv: $(FETCH_PROOF)/se_inverted.sed $(FORMAL_DIR)/bank_fault/rds_fetch.sv
	$(call open_copy,$<,$(FORMAL_DIR)/bank_fault/rds_fetch.sv,$@)

# live buffer write gates that leave out the zero pad
$(FORMAL_DIR)/pad_fault/rds_live.sv: $(LIVE_PROOF)/pad_fault.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

$(FORMAL_DIR)/pad_fault/rds_live_copy.sv: $(LIVE_PROOF)/se_inverted.sed $(FORMAL_DIR)/pad_fault/rds_live.sv
	$(call open_copy,$<,$(FORMAL_DIR)/pad_fault/rds_live.sv,$@)

# output queue entries opened by the other entry's write
$(FORMAL_DIR)/entry_fault/rds_isp_out.sv: $(ISP_OUT_PROOF)/entry_fault.sed rtl/rds_isp_out.sv
	$(call edited_copy,$<,rtl/rds_isp_out.sv,$@)

$(FORMAL_DIR)/entry_fault/rds_isp_out_copy.sv: $(ISP_OUT_PROOF)/se_inverted.sed $(FORMAL_DIR)/entry_fault/rds_isp_out.sv
	$(call open_copy,$<,$(FORMAL_DIR)/entry_fault/rds_isp_out.sv,$@)

# stitch buffer gates opened only for writes
$(FORMAL_DIR)/read_fault/rds_stitch.sv: $(STITCH_PROOF)/read_fault.sed rtl/rds_stitch.sv
	$(call edited_copy,$<,rtl/rds_stitch.sv,$@)

$(FORMAL_DIR)/read_fault/rds_stitch_copy.sv: $(STITCH_PROOF)/se_inverted.sed $(FORMAL_DIR)/read_fault/rds_stitch.sv
	$(call open_copy,$<,$(FORMAL_DIR)/read_fault/rds_stitch.sv,$@)

# an unpacker window gate closed while the high word moves down
$(FORMAL_DIR)/window_fault/rds_unpack.sv: $(UNPACK_PROOF)/window_fault.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

$(FORMAL_DIR)/window_fault/rds_unpack_copy.sv: $(UNPACK_PROOF)/se_inverted.sed $(FORMAL_DIR)/window_fault/rds_unpack.sv
	$(call open_copy,$<,$(FORMAL_DIR)/window_fault/rds_unpack.sv,$@)

# a decode gate closed when a context answers
$(FORMAL_DIR)/answer_fault/rds_cmd.sv: $(CMD_PROOF)/answer_fault.sed rtl/rds_cmd.sv
	$(call edited_copy,$<,rtl/rds_cmd.sv,$@)

$(FORMAL_DIR)/answer_fault/rds_cmd_copy.sv: $(CMD_PROOF)/se_inverted.sed $(FORMAL_DIR)/answer_fault/rds_cmd.sv
	$(call open_copy,$<,$(FORMAL_DIR)/answer_fault/rds_cmd.sv,$@)

GATE_COPIES := $(addprefix $(FORMAL_DIR)/,rds_clock_gate_se_inverted.sv \
    rds_fetch_copy.sv rds_live_copy.sv rds_stitch_copy.sv rds_unpack_copy.sv rds_isp_out_copy.sv rds_cmd_copy.sv \
    read_fault/rds_fetch.sv read_fault/rds_fetch_copy.sv write_fault/rds_fetch.sv write_fault/rds_fetch_copy.sv \
    bank_fault/rds_fetch.sv bank_fault/rds_fetch_copy.sv \
    pad_fault/rds_live.sv pad_fault/rds_live_copy.sv entry_fault/rds_isp_out.sv entry_fault/rds_isp_out_copy.sv \
    read_fault/rds_stitch.sv read_fault/rds_stitch_copy.sv window_fault/rds_unpack.sv window_fault/rds_unpack_copy.sv \
    answer_fault/rds_cmd.sv answer_fault/rds_cmd_copy.sv)

FORMAL_COPIES := $(GATE_COPIES) $(addprefix $(FORMAL_DIR)/,rds_context_se_inverted.sv rds_context_line_reset.sv rds_ring_check_phase.sv \
    enable_fault/rds_context.sv enable_fault/rds_context_se_inverted.sv \
    check_ring_fault/rds_context.sv check_ring_fault/rds_context_se_inverted.sv \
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

# CI runs the short proofs, each with the counterexample that its faulty input leads to
# the proofs and their fault cases in five groups of about the same length, which make -j runs
# side by side; a fault case of a group follows its proof, and the fetch engine's proof at
# rds_deep's sizes has two groups, since it and each of its fault cases take about four minutes
define formal_live_context
	$(call proof,$(GATE_SBY),prove,context_gate)
	$(call proof,$(GATE_SBY),line_reset,context_line_reset)
	$(call proof,$(LIVE_SBY),prove,live_gate)
	$(call counterexample,$(GATE_SBY),fault,context_gate_fault,$(GATE_PROOF)/context_gate_harness.sv,st_tiles|tiles_done|rows_in_flight)
	$(call counterexample,$(RING_PHASE_SBY),fault,ring_check_phase_fault,$(RING_PHASE_PROOF)/ring_check_phase_harness.sv,pass)
	$(call counterexample,$(LIVE_SBY),pad_fault,live_gate_pad_fault,$(LIVE_PROOF)/live_gate_harness.sv,l_data\[0\])
endef

define formal_fetch
	$(call proof,$(FETCH_SBY),prove,fetch_gate)
	$(call counterexample,$(FETCH_SBY),read_fault,fetch_gate_read_fault,$(FETCH_PROOF)/fetch_gate_harness.sv,beat_data\[0\])
	$(call counterexample,$(FETCH_SBY),write_fault,fetch_gate_write_fault,$(FETCH_PROOF)/fetch_gate_harness.sv,beat_data\[0\])
endef

# the fetch engine at rds_deep's sizes; every other unit of rds_deep is the same module with the same
# parameters as in rds, so the proofs above cover it
define formal_fetch_deep
	$(call proof,$(FETCH_DEEP_SBY),prove,fetch_deep_gate)
	$(call counterexample,$(FETCH_DEEP_SBY),bank_fault,fetch_deep_gate_bank_fault,$(FETCH_DEEP_PROOF)/fetch_deep_gate_harness.sv,u_reorder\[k\]\.u_macro)
endef

define formal_fetch_deep_faults
	$(call counterexample,$(FETCH_DEEP_SBY),read_fault,fetch_deep_gate_read_fault,$(FETCH_DEEP_PROOF)/fetch_deep_gate_harness.sv,u_reorder\[k\]\.u_macro)
	$(call counterexample,$(FETCH_DEEP_SBY),write_fault,fetch_deep_gate_write_fault,$(FETCH_DEEP_PROOF)/fetch_deep_gate_harness.sv,u_reorder\[k\]\.u_macro)
endef

define formal_other
	$(call proof,$(RING_PHASE_SBY),prove,ring_check_phase)
	$(call proof,$(ORDER_SBY),prove,deadline_order)
	$(call proof,$(ORDER_SBY),hold,deadline_hold)
	$(call proof,$(SUM_SBY),prove,fast_sum)
	$(call proof,$(STITCH_SBY),prove,stitch_gate)
	$(call proof,$(UNPACK_SBY),prove,unpack_gate)
	$(call proof,$(ISP_OUT_SBY),prove,isp_out_gate)
	$(call proof,$(CMD_SBY),prove,cmd_gate)
	$(call counterexample,$(ORDER_SBY),fault,deadline_order_fault,$(ORDER_PROOF)/deadline_order_harness.sv,desc_ready\[[01]\])
	$(call counterexample,$(ORDER_SBY),stale,deadline_order_stale,$(ORDER_PROOF)/deadline_order_harness.sv,desc_ready ==)
	$(call counterexample,$(ORDER_SBY),hold_fault,deadline_hold_fault,$(ORDER_PROOF)/deadline_hold_harness.sv,settled ==)
	$(call counterexample,$(SUM_SBY),fault,fast_sum_fault,$(SUM_PROOF)/fast_sum_harness.sv,sum == expected)
	$(call counterexample,$(STITCH_SBY),read_fault,stitch_gate_read_fault,$(STITCH_PROOF)/stitch_gate_harness.sv,t_data\[0\])
	$(call counterexample,$(UNPACK_SBY),window_fault,unpack_gate_window_fault,$(UNPACK_PROOF)/unpack_gate_harness.sv,pix_data\[0\])
	$(call counterexample,$(CMD_SBY),answer_fault,cmd_gate_answer_fault,$(CMD_PROOF)/cmd_gate_harness.sv,cmd_(irq|rsp_tdata)\[0\])
	$(call counterexample,$(ISP_OUT_SBY),entry_fault,isp_out_gate_entry_fault,$(ISP_OUT_PROOF)/isp_out_gate_harness.sv,isp_t(data|id|user|last)\[0\])
endef

define formal_faults
	$(call counterexample,$(GATE_SBY),fault,context_gate_fault,$(GATE_PROOF)/context_gate_harness.sv,st_tiles|tiles_done|rows_in_flight)
	$(call counterexample,$(ORDER_SBY),fault,deadline_order_fault,$(ORDER_PROOF)/deadline_order_harness.sv,desc_ready\[[01]\])
	$(call counterexample,$(ORDER_SBY),stale,deadline_order_stale,$(ORDER_PROOF)/deadline_order_harness.sv,desc_ready ==)
	$(call counterexample,$(ORDER_SBY),hold_fault,deadline_hold_fault,$(ORDER_PROOF)/deadline_hold_harness.sv,settled ==)
	$(call counterexample,$(SUM_SBY),fault,fast_sum_fault,$(SUM_PROOF)/fast_sum_harness.sv,sum == expected)
	$(call counterexample,$(RING_PHASE_SBY),fault,ring_check_phase_fault,$(RING_PHASE_PROOF)/ring_check_phase_harness.sv,pass)
	$(call counterexample,$(FETCH_SBY),read_fault,fetch_gate_read_fault,$(FETCH_PROOF)/fetch_gate_harness.sv,beat_data\[0\])
	$(call counterexample,$(FETCH_SBY),write_fault,fetch_gate_write_fault,$(FETCH_PROOF)/fetch_gate_harness.sv,beat_data\[0\])
	$(call counterexample,$(FETCH_DEEP_SBY),read_fault,fetch_deep_gate_read_fault,$(FETCH_DEEP_PROOF)/fetch_deep_gate_harness.sv,u_reorder\[k\]\.u_macro)
	$(call counterexample,$(FETCH_DEEP_SBY),write_fault,fetch_deep_gate_write_fault,$(FETCH_DEEP_PROOF)/fetch_deep_gate_harness.sv,u_reorder\[k\]\.u_macro)
	$(call counterexample,$(FETCH_DEEP_SBY),bank_fault,fetch_deep_gate_bank_fault,$(FETCH_DEEP_PROOF)/fetch_deep_gate_harness.sv,u_reorder\[k\]\.u_macro)
	$(call counterexample,$(LIVE_SBY),pad_fault,live_gate_pad_fault,$(LIVE_PROOF)/live_gate_harness.sv,l_data\[0\])
	$(call counterexample,$(STITCH_SBY),read_fault,stitch_gate_read_fault,$(STITCH_PROOF)/stitch_gate_harness.sv,t_data\[0\])
	$(call counterexample,$(UNPACK_SBY),window_fault,unpack_gate_window_fault,$(UNPACK_PROOF)/unpack_gate_harness.sv,pix_data\[0\])
	$(call counterexample,$(CMD_SBY),answer_fault,cmd_gate_answer_fault,$(CMD_PROOF)/cmd_gate_harness.sv,cmd_(irq|rsp_tdata)\[0\])
	$(call counterexample,$(ISP_OUT_SBY),entry_fault,isp_out_gate_entry_fault,$(ISP_OUT_PROOF)/isp_out_gate_harness.sv,isp_t(data|id|user|last)\[0\])
endef

# fault cases of more than a few minutes, which make signoff runs
define formal_long_faults
	$(call counterexample,$(GATE_SBY),ring_fault,context_gate_ring_fault,$(GATE_PROOF)/context_gate_harness.sv,ack_valid)
endef

.PHONY: formal-live-context formal-fetch formal-fetch-deep formal-fetch-deep-faults formal-other

check-formal: formal-live-context formal-fetch formal-fetch-deep formal-fetch-deep-faults formal-other

formal-live-context: $(FORMAL_COPIES)
	$(formal_live_context)

formal-fetch: $(FORMAL_COPIES)
	$(formal_fetch)

formal-fetch-deep: $(FORMAL_COPIES)
	$(formal_fetch_deep)

formal-fetch-deep-faults: $(FORMAL_COPIES)
	$(formal_fetch_deep_faults)

formal-other: $(FORMAL_COPIES)
	$(formal_other)

check-formal-fault: $(FORMAL_COPIES)
	$(formal_faults)

check-formal-long: $(FORMAL_COPIES)
	$(formal_long_faults)
