EQUIV_DIR ?= build/equiv
EQUIV_UNIT_SYNTH ?= $(SYNTH_TOOL) tools/eqcheck/unit_synth.tcl
EQUIV_UNIT ?= bash tools/eqcheck/unit.sh

# release 2.1's RTL, written from the repository at its commit
RELEASE_2_1 := a29ce28
RELEASE_2_1_DIR := $(EQUIV_DIR)/2.1
RELEASE_2_1_NAMES := rds_pkg rds rds_clock_gate rds_cmd rds_context rds_deadline_order rds_fetch rds_isp_out \
    rds_live rds_regfile_128x64 rds_reset_sync rds_ring_check rds_sched rds_sram_256x128 rds_stitch rds_sync rds_unpack
RELEASE_2_1_RTL := $(addprefix $(RELEASE_2_1_DIR)/,$(addsuffix .sv,$(RELEASE_2_1_NAMES)))
RELEASE_2_1_FETCH := $(addprefix $(RELEASE_2_1_DIR)/,rds_pkg.sv rds_fetch.sv rds_clock_gate.sv rds_regfile_128x64.sv)

$(RELEASE_2_1_DIR)/%.sv:
	@mkdir -p $(dir $@)
	git show $(RELEASE_2_1):rtl/$*.sv > $@.tmp
	@mv $@.tmp $@

# 2.1's fetch engine and live unit with this release's stray-beat and cam-reset mends, so that each
# check again compares only the gating
$(EQUIV_DIR)/2.1_unmended/%.sv:
	@mkdir -p $(dir $@)
	git show $(RELEASE_2_1):rtl/$*.sv > $@.tmp
	@mv $@.tmp $@

$(RELEASE_2_1_DIR)/rds_fetch.sv: tests/equiv/stray_beat_2.1.sed $(EQUIV_DIR)/2.1_unmended/rds_fetch.sv
	$(call edited_copy,$<,$(EQUIV_DIR)/2.1_unmended/rds_fetch.sv,$@)

$(RELEASE_2_1_DIR)/rds_live.sv: tests/formal/reference/live_reset_clear.sed $(EQUIV_DIR)/2.1_unmended/rds_live.sv
	$(call edited_copy,$<,$(EQUIV_DIR)/2.1_unmended/rds_live.sv,$@)

# the fetch engine alone at its default parameters, as rds instantiates it
FETCH_UNIT_RTL := rtl/rds_pkg.sv rtl/rds_fetch.sv rtl/rds_clock_gate.sv rtl/rds_regfile_128x64.sv

# $(call unit_synth,TOP,NETLIST,SOURCES)
define unit_synth
	@mkdir -p $(dir $(2))
	@rm -rf $(dir $(2))synth_stages
	$(EQUIV_UNIT_SYNTH) $(1) $(2) tests/equiv/fetch.sdc $(dir $(2))synth_stages $(3) > $(dir $(2))synth.log 2>&1 || \
	    { tail -n 20 $(dir $(2))synth.log; exit 1; }
endef

$(EQUIV_DIR)/fetch/synth.v: $(FETCH_UNIT_RTL) tests/equiv/fetch.sdc tools/eqcheck/unit_synth.tcl flow/settings.tcl
	$(call unit_synth,rds_fetch,$@,$(FETCH_UNIT_RTL))

# a fetch engine whose late read credit also reaches the one-bank ring
$(EQUIV_DIR)/fault/rds_fetch.sv: tests/equiv/read_credit_fault.sed rtl/rds_fetch.sv
	@mkdir -p $(dir $@)
	sed -f $< rtl/rds_fetch.sv > $@.tmp
	@test "$$(diff rtl/rds_fetch.sv $@.tmp | grep -c '^>')" -eq 1 || { echo "$@: the edit did not apply"; exit 1; }
	@mv $@.tmp $@

$(EQUIV_DIR)/fault/synth.v: $(EQUIV_DIR)/fault/rds_fetch.sv $(FETCH_UNIT_RTL) tests/equiv/fetch.sdc tools/eqcheck/unit_synth.tcl
	$(call unit_synth,rds_fetch,$@,$(filter-out rtl/rds_fetch.sv,$(FETCH_UNIT_RTL)) $<)

# the fetch engine at rds_deep's sizes with exact entry gates, and a copy whose exact write term leaves out
# the remaining count
$(EQUIV_DIR)/exact/synth.v: $(FETCH_UNIT_RTL) tests/equiv/fetch_deep_exact.sv tests/equiv/fetch.sdc tools/eqcheck/unit_synth.tcl
	$(call unit_synth,fetch_deep,$@,$(FETCH_UNIT_RTL) tests/equiv/fetch_deep_exact.sv)

$(EQUIV_DIR)/exact_fault/rds_fetch.sv: tests/equiv/local_write_fault.sed rtl/rds_fetch.sv
	@mkdir -p $(dir $@)
	sed -f $< rtl/rds_fetch.sv > $@.tmp
	@test "$$(diff rtl/rds_fetch.sv $@.tmp | grep -c '^>')" -eq 1 || { echo "$@: the edit did not apply"; exit 1; }
	@mv $@.tmp $@

$(EQUIV_DIR)/exact_fault/synth.v: $(EQUIV_DIR)/exact_fault/rds_fetch.sv $(FETCH_UNIT_RTL) tests/equiv/fetch_deep_exact.sv \
		tests/equiv/fetch.sdc tools/eqcheck/unit_synth.tcl
	$(call unit_synth,fetch_deep,$@,$(filter-out rtl/rds_fetch.sv,$(FETCH_UNIT_RTL)) $< tests/equiv/fetch_deep_exact.sv)

# rds at head against release 2.1, unit by unit, cycle for cycle at the ports from any common start
# state, with the macros compared at their pins: each unit that changed since 2.1, synthesized alone at
# rds's parameters, against 2.1's RTL of that unit. These are sequential equivalence checks of a netlist
# against RTL by the equivalence checker (mode replace, registers free); see tools/eqcheck/unit.sh. The
# clock gates are compared as the enables of their flip-flops with scan_en at 0, since a register under
# an exact gate no longer keeps the hold multiplexer that 2.1's RTL has. The fetch engine is checked at
# its default parameters and, as rds sets it, with exact entry gates; the contexts differ only in CTX_ID
# and the live ports in PORT_ID, so context 0 and live port 0 stand for them. A check of the whole level
# against 2.1 found no relation between the registers within the checker's 900 s.
EQUIV_UNITS := cmd context isp_out stitch unpack live
UNIT_RTL_cmd := rds_pkg rds_cmd rds_clock_gate
UNIT_RTL_context := rds_pkg rds_context rds_clock_gate
UNIT_RTL_isp_out := rds_pkg rds_isp_out rds_clock_gate
UNIT_RTL_stitch := rds_pkg rds_stitch rds_clock_gate rds_sram_256x128
UNIT_RTL_unpack := rds_pkg rds_unpack rds_clock_gate
UNIT_RTL_live := rds_pkg rds_live rds_clock_gate rds_sync rds_regfile_128x64
UNIT_CLOCKS_live := core_clk cam_clk
UNIT_SDC_live := tests/equiv/live.sdc

# $(call unit_synth_sdc,TOP,NETLIST,SDC,SOURCES)
define unit_synth_sdc
	@mkdir -p $(dir $(2))
	@rm -rf $(dir $(2))synth_stages
	$(EQUIV_UNIT_SYNTH) $(1) $(2) $(3) $(dir $(2))synth_stages $(4) > $(dir $(2))synth.log 2>&1 || \
	    { tail -n 20 $(dir $(2))synth.log; exit 1; }
endef

$(EQUIV_DIR)/unit_%/synth.v: tools/eqcheck/unit_synth.tcl flow/settings.tcl tests/equiv/fetch.sdc tests/equiv/live.sdc \
		$(addprefix rtl/,$(addsuffix .sv,rds_pkg rds_cmd rds_context rds_isp_out rds_stitch rds_unpack rds_live \
		rds_clock_gate rds_sync rds_regfile_128x64 rds_sram_256x128))
	$(call unit_synth_sdc,rds_$*,$@,$(or $(UNIT_SDC_$*),tests/equiv/fetch.sdc),$(addprefix rtl/,$(addsuffix .sv,$(UNIT_RTL_$*))))

$(EQUIV_DIR)/fetch_rds/synth.v: $(FETCH_UNIT_RTL) tests/equiv/fetch_rds_exact.sv tests/equiv/fetch.sdc tools/eqcheck/unit_synth.tcl
	$(call unit_synth,fetch_rds,$@,$(FETCH_UNIT_RTL) tests/equiv/fetch_rds_exact.sv)

.PHONY: check-equiv-2.1 check-equiv-2.1-fault
check-equiv-2.1: $(EQUIV_DIR)/fetch/synth.v $(EQUIV_DIR)/fetch_rds/synth.v \
		$(foreach unit,$(EQUIV_UNITS),$(EQUIV_DIR)/unit_$(unit)/synth.v) $(RELEASE_2_1_RTL)
	UNIT_GATES_AS_ENABLES=1 UNIT_SCAN_OFF=1 $(EQUIV_UNIT) $(EQUIV_DIR)/fetch_job rds_fetch clk $(EQUIV_DIR)/fetch/synth.v $(EQUIV_DIR)/fetch/synth_stages \
	    $(RELEASE_2_1_FETCH) > $(EQUIV_DIR)/fetch_job.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/fetch_job.log; exit 1; }
	@tail -n 2 $(EQUIV_DIR)/fetch_job.log
	UNIT_GATES_AS_ENABLES=1 UNIT_SCAN_OFF=1 $(EQUIV_UNIT) $(EQUIV_DIR)/fetch_rds_job fetch_rds clk $(EQUIV_DIR)/fetch_rds/synth.v \
	    $(EQUIV_DIR)/fetch_rds/synth_stages $(RELEASE_2_1_FETCH) tests/equiv/fetch_rds_2.1.sv \
	    > $(EQUIV_DIR)/fetch_rds_job.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/fetch_rds_job.log; exit 1; }
	@tail -n 2 $(EQUIV_DIR)/fetch_rds_job.log
	@for unit in $(EQUIV_UNITS); do \
	    case $$unit in live) clocks='$(UNIT_CLOCKS_live)';; *) clocks=clk;; esac; \
	    echo "check-equiv-2.1: rds_$$unit"; \
	    UNIT_GATES_AS_ENABLES=1 UNIT_SCAN_OFF=1 $(EQUIV_UNIT) $(EQUIV_DIR)/unit_$${unit}_job rds_$$unit "$$clocks" \
	        $(EQUIV_DIR)/unit_$$unit/synth.v $(EQUIV_DIR)/unit_$$unit/synth_stages \
	        $$(for name in $$(case $$unit in cmd) echo $(UNIT_RTL_cmd);; context) echo $(UNIT_RTL_context);; \
	            isp_out) echo $(UNIT_RTL_isp_out);; stitch) echo $(UNIT_RTL_stitch);; unpack) echo $(UNIT_RTL_unpack);; \
	            live) echo $(UNIT_RTL_live);; esac); do echo $(RELEASE_2_1_DIR)/$$name.sv; done) \
	        > $(EQUIV_DIR)/unit_$${unit}_job.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/unit_$${unit}_job.log; exit 1; }; \
	    tail -n 2 $(EQUIV_DIR)/unit_$${unit}_job.log; \
	done

# the same proof of the fetch engine must find the difference, and only a difference (exit 1) passes
check-equiv-2.1-fault: $(EQUIV_DIR)/fault/synth.v $(RELEASE_2_1_FETCH)
	@status=0; \
	UNIT_GATES_AS_ENABLES=1 UNIT_SCAN_OFF=1 $(EQUIV_UNIT) $(EQUIV_DIR)/fault_job rds_fetch clk $(EQUIV_DIR)/fault/synth.v $(EQUIV_DIR)/fault/synth_stages \
	    $(RELEASE_2_1_FETCH) > $(EQUIV_DIR)/fault_job.log 2>&1 || status=$$?; \
	tail -n 2 $(EQUIV_DIR)/fault_job.log; \
	test $$status -eq 1 || { echo "check-equiv-2.1-fault: exit $$status, not a difference"; exit 1; }; \
	echo "check-equiv-2.1-fault: the edited fetch engine differs from 2.1, as expected"

# the fetch engine at rds_deep's sizes with exact entry gates, whose entries take their write and release
# terms from their own registers, against the same RTL with 2.1's wide gates and looked-up loads: the same
# sequential check, with the clock gates compared as the enables of their flip-flops (about 2 minutes)
.PHONY: check-equiv-exact check-equiv-exact-fault
check-equiv-exact: $(EQUIV_DIR)/exact/synth.v
	UNIT_GATES_AS_ENABLES=1 UNIT_SCAN_OFF=1 $(EQUIV_UNIT) $(EQUIV_DIR)/exact_job fetch_deep clk $(EQUIV_DIR)/exact/synth.v \
	    $(EQUIV_DIR)/exact/synth_stages $(FETCH_UNIT_RTL) tests/equiv/fetch_deep_wide.sv \
	    > $(EQUIV_DIR)/exact_job.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/exact_job.log; exit 1; }
	@tail -n 2 $(EQUIV_DIR)/exact_job.log

check-equiv-exact-fault: $(EQUIV_DIR)/exact_fault/synth.v
	@status=0; \
	UNIT_GATES_AS_ENABLES=1 UNIT_SCAN_OFF=1 $(EQUIV_UNIT) $(EQUIV_DIR)/exact_fault_job fetch_deep clk $(EQUIV_DIR)/exact_fault/synth.v \
	    $(EQUIV_DIR)/exact_fault/synth_stages $(FETCH_UNIT_RTL) tests/equiv/fetch_deep_wide.sv \
	    > $(EQUIV_DIR)/exact_fault_job.log 2>&1 || status=$$?; \
	tail -n 2 $(EQUIV_DIR)/exact_fault_job.log; \
	test $$status -eq 1 || { echo "check-equiv-exact-fault: exit $$status, not a difference"; exit 1; }; \
	echo "check-equiv-exact-fault: the edited fetch engine differs, as expected"
