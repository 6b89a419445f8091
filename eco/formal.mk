# the project's proofs and fault cases on the patched RTL, in build/eco1/formal
ECO_FORMAL := $(ECO_DIR)/formal
ECO_FORMAL_RTL := $(ECO_SRC)/rtl
ECO_UNPACK_SBY := $(ECO_FORMAL)/unpack_bit159.sby
ECO_GATE_SBY := $(ECO_FORMAL)/context_gate.sby
ECO_CHECK_RING_SBY := $(ECO_FORMAL)/context_gate_check_ring.sby
RING_PHASE_PROOF := tests/formal/ring_check_phase
ECO_RING_PHASE_SBY := $(ECO_FORMAL)/ring_check_phase.sby

.PHONY: eco-formal

$(addprefix $(ECO_FORMAL_RTL)/,rds_unpack.sv rds_context.sv rds_clock_gate.sv rds_ring_check.sv): $(ECO_SRC)/applied ;

$(eval $(call formal_copies,$(ECO_FORMAL),$(ECO_FORMAL_RTL)))

# a context whose gate is off while it waits for the ring checker
$(ECO_FORMAL)/check_ring_fault/rds_context.sv: $(GATE_PROOF)/check_ring_fault.sed $(ECO_FORMAL_RTL)/rds_context.sv
	$(call edited_copy,$<,$(ECO_FORMAL_RTL)/rds_context.sv,$@)

$(ECO_FORMAL)/check_ring_fault/rds_context_se_inverted.sv: $(GATE_PROOF)/se_inverted.sed \
		$(ECO_FORMAL)/check_ring_fault/rds_context.sv $(ECO_FORMAL_RTL)/rds_clock_gate.sv
	$(call edited_copy,$<,$(ECO_FORMAL)/check_ring_fault/rds_context.sv $(ECO_FORMAL_RTL)/rds_clock_gate.sv,$@)

# the ring checker with the surviving mutant, and one that keeps chosen_base into the next check
$(ECO_FORMAL)/rds_ring_check_phase.sv: $(RING_PHASE_PROOF)/mutant.sed $(ECO_FORMAL_RTL)/rds_ring_check.sv
	$(call edited_copy,$<,$(ECO_FORMAL_RTL)/rds_ring_check.sv,$@)

$(ECO_FORMAL)/stale_base_fault/rds_ring_check_phase.sv: $(RING_PHASE_PROOF)/stale_base_fault.sed \
		$(ECO_FORMAL_RTL)/rds_ring_check.sv
	$(call edited_copy,$<,$(ECO_FORMAL_RTL)/rds_ring_check.sv,$@)

ECO_FORMAL_COPIES := $(call formal_copy_files,$(ECO_FORMAL)) \
    $(ECO_FORMAL)/check_ring_fault/rds_context.sv $(ECO_FORMAL)/check_ring_fault/rds_context_se_inverted.sv \
    $(ECO_FORMAL)/rds_ring_check_phase.sv $(ECO_FORMAL)/stale_base_fault/rds_ring_check_phase.sv

# The sby files read the patched copy of rtl/ and tb/. RING_CHECK connects the harnesses to the
# context's checker ports, whose answer is a free input there.
ECO_SBY_EDIT = -e '1i\# made by eco/formal.mk from $<' \
    -e 's,^\([a-z_]*: \)\{0\,1\}\(rtl\|tb\)/,\1$(ECO_SRC)/\2/,' \
    -e 's/read_slang /read_slang -D RING_CHECK /'

$(ECO_UNPACK_SBY): $(UNPACK_PROOF)/unpack_bit159.sby $(ECO_SRC)/applied
	@mkdir -p $(@D)
	sed $(ECO_SBY_EDIT) $< > $@

# On the patched context the first trace of the gate fault breaks rows_in_flight alone, so the
# fault task goes on until the tile count breaks too. The st_tiles port is tiles_done itself, the
# two comparisons become one check, and the log may name either line.
$(ECO_GATE_SBY): $(GATE_PROOF)/context_gate.sby $(ECO_SRC)/applied
	@mkdir -p $(@D)
	sed $(ECO_SBY_EDIT) -e 's/^smtbmc z3$$/prove: smtbmc z3\nfault: smtbmc --keep-going z3/' $< > $@

# The ring check state is reached after a reset, three register writes, START and both check
# states, at two steps a clock cycle, so the trace ends at step 15. abc's bmc3 finds it in about
# 6 minutes, where smtbmc z3 takes 16 and passes the formal timeout, and z3 replays it.
$(ECO_CHECK_RING_SBY): $(GATE_PROOF)/context_gate.sby $(ECO_SRC)/applied
	@mkdir -p $(@D)
	sed $(ECO_SBY_EDIT) -e 's,/enable_fault/,/check_ring_fault/,' \
	    -e 's/^fault: depth 12$$/fault: depth 16\nfault: aigsmt z3/' \
	    -e 's/^smtbmc z3$$/prove: smtbmc z3\nfault: abc bmc3/' $< > $@

$(ECO_RING_PHASE_SBY): $(RING_PHASE_PROOF)/ring_check_phase.sby $(ECO_SRC)/applied
	@mkdir -p $(@D)
	sed $(ECO_SBY_EDIT) $< > $@

eco-formal: FORMAL_DIR = $(ECO_FORMAL)
eco-formal: UNPACK_SBY = $(ECO_UNPACK_SBY)
eco-formal: GATE_SBY = $(ECO_GATE_SBY)
eco-formal: GATE_FAULT_PATTERN = st_tiles|tiles_done
eco-formal: $(ECO_FORMAL_COPIES) $(ECO_UNPACK_SBY) $(ECO_GATE_SBY) $(ECO_CHECK_RING_SBY) $(ECO_RING_PHASE_SBY)
	$(formal_proofs)
	$(call proof,$(ECO_RING_PHASE_SBY),prove,ring_check_phase)
	$(formal_faults)
	$(call counterexample,$(ECO_CHECK_RING_SBY),fault,context_gate_check_ring_fault,$(GATE_PROOF)/context_gate_harness.sv,ack_valid)
	$(call counterexample,$(ECO_RING_PHASE_SBY),fault,ring_check_phase_fault,$(RING_PHASE_PROOF)/ring_check_phase_harness.sv,pass)
