DEEP_BENCH := build/deep_bench
DEEP_DESIGN := design_deep.json
DEEP_JOBS ?= 3

# the kit's clock-gate cell has no model in the design's file list, so local runs add their own
DEEP_CELLS := tb/cells/icg_model.sv tb/cells/inv_model.sv tb/cells/ao22_model.sv

DEEP_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DEEP_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
DEEP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DEEP_DESIGN)"))["clocks"][0]["period_ns"])')

# file list of the design file; DEEP_SWAP=SOURCE=COPY in the environment puts a copy in place of a source
DEEP_FILE_LIST := python3 -c 'import json, os; d = json.load(open("$(DEEP_DESIGN)")); \
    swap = dict([os.environ["DEEP_SWAP"].split("=")]) if os.environ.get("DEEP_SWAP") else {}; \
    print("\n".join([swap.get(f, f) for f in d["files"]] + "$(DEEP_CELLS)".split() + d["bench"]["files"]))'

# $(call deep_build,FOLDER)
define deep_build
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rds_deep_tb -j $(DEEP_JOBS) \
	    --Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(call deep_runs,EXECUTABLE,LOG_FOLDER,PLUSARGS)
# a run passes only when its last line is BENCH PASS
define deep_runs
	@failed=0; total=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g; s/=/_/g'); \
	    log=$(2)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(1) $$args +period_ns=$(DEEP_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$(( total + milliseconds )); \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	        printf '%-16s PASS  %6d ms\n' "$$name" "$$milliseconds"; \
	    else \
	        printf '%-16s FAIL  %6d ms  see %s\n' "$$name" "$$milliseconds" "$$log"; failed=1; \
	    fi; \
	    grep '^FIGURE ' $$log || true; \
	done < <($(3)); \
	echo "all runs: $$total ms"; \
	exit $$failed
endef

DEEP_PLUSARGS := python3 -c 'import json; print("\n".join(json.load(open("$(DEEP_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: test-deep check-deep-bench-fault

$(DEEP_BENCH)/files.f: $(DEEP_DESIGN) tests/deep/deep.mk
	@mkdir -p $(DEEP_BENCH)
	$(DEEP_FILE_LIST) > $@

$(DEEP_BENCH)/obj/Vrds_deep_tb: $(DEEP_BENCH)/files.f $(DEEP_SOURCES) $(DEEP_CELLS)
	$(call deep_build,$(DEEP_BENCH))

test-deep: $(DEEP_BENCH)/obj/Vrds_deep_tb
	$(call deep_runs,$(DEEP_BENCH)/obj/Vrds_deep_tb,$(DEEP_BENCH),$(DEEP_PLUSARGS))

# fault cases, each a source, the sed script that breaks a copy of it and the run that must then fail
DEEP_FAULTS := \
    rtl/rds_fetch.sv:bank_from_region:deep \
    rtl/rds_fetch.sv:stale_beat_taken:reset_deep \
    rtl/rds_fetch.sv:rlast_ignored:deep \
    rtl/rds_deep.sv:sixteen_ids:deep

# mutants that survived the first draws, each copied by hand with the same effect at the ports
DEEP_FAULTS += \
    rtl/rds_context.sv:deadline_group_lost:deadline \
    rtl/rds_context.sv:deadline_group_carry:deadline \
    rtl/rds_deadline_order.sv:order_part_equal:deadline \
    rtl/rds_context.sv:below_base_bit10:ring_rules \
    rtl/rds_context.sv:aborted_flag_cleared:commands \
    rtl/rds_cmd.sv:end_taken_with_miss:commands \
    rtl/rds_context.sv:budget_on_frame_addr:commands \
    rtl/rds_context.sv:miss_not_requested:commands

DEEP_FAULT_SCRIPTS := $(foreach fault,$(DEEP_FAULTS),tests/deep/$(word 2,$(subst :, ,$(fault))).sed)

check-deep-bench-fault: $(DEEP_SOURCES) $(DEEP_CELLS) $(DEEP_FAULT_SCRIPTS)
	@status=0; \
	for fault in $(DEEP_FAULTS); do \
	    source=$${fault%%:*}; rest=$${fault#*:}; name=$${rest%%:*}; run=$${rest#*:}; \
	    folder=build/deep_fault/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    sed -f tests/deep/$$name.sed $$source > $$folder/$$(basename $$source); \
	    if cmp -s $$source $$folder/$$(basename $$source); then \
	        echo "$$name: the sed script changed nothing in $$source"; status=1; continue; \
	    fi; \
	    DEEP_SWAP=$$source=$$folder/$$(basename $$source) $(DEEP_FILE_LIST) > $$folder/files.f; \
	    $(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rds_deep_tb -j $(DEEP_JOBS) \
	        --Mdir $$folder/obj -f $$folder/files.f > $$folder/build.log 2>&1 || { echo "$$name: build failed"; status=1; continue; }; \
	    $$folder/obj/Vrds_deep_tb +test=$$run +period_ns=$(DEEP_PERIOD_NS) > $$folder/run.log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$folder/run.log | grep -v '^\s*$$' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	        echo "$$name: run $$run passed on the faulty copy"; status=1; \
	    else \
	        echo "$$name: run $$run failed as it must: $$(grep -m 1 -o 'fail: cycle [0-9]*: .*' $$folder/run.log)"; \
	    fi; \
	done; \
	exit $$status

# surviving mutants that change no port, each proved on its unit with a fault case that the same
# harness finds
DEEP_SURVIVORS := tests/deep
DEEP_SURVIVOR_DIR := $(FORMAL_DIR)/deep_survivors
GATE_OPEN_SBY = $(DEEP_SURVIVORS)/context_gate_open/context_gate_open.sby
STITCH_RESET_SBY = $(DEEP_SURVIVORS)/stitch_reset/stitch_reset.sby
ROW_BAD_SBY = $(DEEP_SURVIVORS)/fetch_row_bad/fetch_row_bad.sby
HIGH_MOVE_SBY = $(DEEP_SURVIVORS)/unpack_high_move/unpack_high_move.sby
LIVE_SETTLE_SBY = $(DEEP_SURVIVORS)/live_settle/live_settle.sby

.PHONY: check-deep-survivors check-deep-survivors-fault

$(DEEP_SURVIVOR_DIR)/gate_open/rds_context_copy.sv: $(DEEP_SURVIVORS)/context_gate_open/main_gate_open.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(DEEP_SURVIVOR_DIR)/idle_miss_fault/rds_context_copy.sv: $(DEEP_SURVIVORS)/context_gate_open/idle_miss_fault.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(DEEP_SURVIVOR_DIR)/stitch_reset/rds_stitch_copy.sv: $(DEEP_SURVIVORS)/stitch_reset/valid_reset.sed rtl/rds_stitch.sv
	$(call edited_copy,$<,rtl/rds_stitch.sv,$@)

$(DEEP_SURVIVOR_DIR)/held_valid_fault/rds_stitch_copy.sv: $(DEEP_SURVIVORS)/stitch_reset/held_valid_fault.sed rtl/rds_stitch.sv
	$(call edited_copy,$<,rtl/rds_stitch.sv,$@)

$(DEEP_SURVIVOR_DIR)/first_half_flag/rds_fetch_copy.sv: $(DEEP_SURVIVORS)/fetch_row_bad/first_half_flag.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(DEEP_SURVIVOR_DIR)/row_end_flag_fault/rds_fetch_copy.sv: $(DEEP_SURVIVORS)/fetch_row_bad/row_end_flag_fault.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(DEEP_SURVIVOR_DIR)/high_move/rds_unpack_copy.sv: $(DEEP_SURVIVORS)/unpack_high_move/move_on_retire.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

$(DEEP_SURVIVOR_DIR)/low_slot_kept_fault/rds_unpack_copy.sv: $(DEEP_SURVIVORS)/unpack_high_move/low_slot_kept_fault.sed rtl/rds_unpack.sv
	$(call edited_copy,$<,rtl/rds_unpack.sv,$@)

# the live survivor changes the ports' timing, so the proof holds the unit to the handshake rule
# that it breaks and the survivor itself is the fault case
$(DEEP_SURVIVOR_DIR)/settle_from_one/rds_live.sv: $(DEEP_SURVIVORS)/live_settle/settle_from_one.sed rtl/rds_live.sv
	$(call edited_copy,$<,rtl/rds_live.sv,$@)

DEEP_SURVIVOR_COPIES := $(addprefix $(DEEP_SURVIVOR_DIR)/,gate_open/rds_context_copy.sv stitch_reset/rds_stitch_copy.sv \
    first_half_flag/rds_fetch_copy.sv high_move/rds_unpack_copy.sv)
DEEP_SURVIVOR_FAULT_COPIES := $(addprefix $(DEEP_SURVIVOR_DIR)/,idle_miss_fault/rds_context_copy.sv \
    held_valid_fault/rds_stitch_copy.sv row_end_flag_fault/rds_fetch_copy.sv low_slot_kept_fault/rds_unpack_copy.sv \
    settle_from_one/rds_live.sv)

check-deep-survivors: $(DEEP_SURVIVOR_COPIES)
	$(call proof,$(GATE_OPEN_SBY),prove,deep_survivor_gate_open)
	$(call proof,$(STITCH_RESET_SBY),prove,deep_survivor_stitch_reset)
	$(call proof,$(ROW_BAD_SBY),prove,deep_survivor_row_bad)
	$(call proof,$(HIGH_MOVE_SBY),prove,deep_survivor_high_move)
	$(call proof,$(LIVE_SETTLE_SBY),prove,deep_survivor_live_settle)

check-deep-survivors-fault: $(DEEP_SURVIVOR_FAULT_COPIES)
	$(call counterexample,$(GATE_OPEN_SBY),fault,deep_survivor_gate_open_fault,tests/formal/context_gate/context_gate_harness.sv,miss_req\[0\] == miss_req\[1\])
	$(call counterexample,$(STITCH_RESET_SBY),fault,deep_survivor_stitch_reset_fault,$(DEEP_SURVIVORS)/stitch_reset/stitch_reset_harness.sv,t_valid\[0\] == t_valid\[1\])
	$(call counterexample,$(ROW_BAD_SBY),fault,deep_survivor_row_bad_fault,$(DEEP_SURVIVORS)/fetch_row_bad/fetch_row_bad_harness.sv,rd_error_valid\[0\] == rd_error_valid\[1\])
	$(call counterexample,$(HIGH_MOVE_SBY),fault,deep_survivor_high_move_fault,$(DEEP_SURVIVORS)/unpack_high_move/unpack_high_move_harness.sv,beat_ready\[0\]|pix_[a-z]+\[0\]|gold\.low_)
	$(call counterexample,$(LIVE_SETTLE_SBY),fault,deep_survivor_live_settle_fault,$(DEEP_SURVIVORS)/live_settle/live_settle_harness.sv,pointers_clear && cleared_cycles)
