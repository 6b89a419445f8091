ECO2_DESIGN := eco/design.json
ECO2_SRC := build/eco2/src
ECO2_DEEP := build/eco2/bench_deep
ECO2_OWN := build/eco2/bench_own
ECO2_FAULT := build/eco2/bench_fault
ECO2_JOBS ?= 3

# the kit's clock-gate cell has no model in the design's file list, so local runs add their own
ECO2_CELLS := tb/cells/icg_model.sv tb/cells/inv_model.sv tb/cells/ao22_model.sv

ECO2_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(ECO2_DESIGN)"))["clocks"][0]["period_ns"])')

# the ECO's own bench top, on the same packages and memory model as the design file's bench
ECO2_OWN_TOP := rds_eco2_tb
ECO2_OWN_FILE := $(ECO2_SRC)/tests/eco2/rds_eco2_tb.sv

# file list of the design file; ECO2_OWN=1 in the environment puts the ECO's own top in place of the
# deep bench's, and ECO2_SWAP=SOURCE=COPY a copy in place of a source
ECO2_FILE_LIST = python3 -c 'import json, os; d = json.load(open("$(ECO2_DESIGN)")); \
    swap = dict([os.environ["ECO2_SWAP"].split("=")]) if os.environ.get("ECO2_SWAP") else {}; \
    bench = d["bench"]["files"]; \
    own = [f for f in bench if not f.endswith("/rds_deep_tb.sv")] + ["$(ECO2_OWN_FILE)"]; \
    print("\n".join([swap.get(f, f) for f in d["files"]] + "$(ECO2_CELLS)".split() + (own if os.environ.get("ECO2_OWN") else bench)))'

ECO2_DEEP_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))'

# $(call eco2_build,FOLDER,TOP)
define eco2_build
$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(2) -j $(ECO2_JOBS) \
    --Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1
endef

# $(call eco2_runs,EXECUTABLE,LOG_FOLDER,PLUSARGS); a run passes only when its last line is BENCH PASS,
# and a failure sets failed
define eco2_runs
total=0; \
while read -r args; do \
    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g; s/=/_/g'); \
    log=$(2)/$$name.log; \
    start=$$(date +%s%N); \
    $(1) $$args +period_ns=$(ECO2_PERIOD_NS) > $$log 2>&1; \
    code=$$?; \
    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    total=$$(( total + milliseconds )); \
    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
        printf '%-20s PASS  %6d ms\n' "$$name" "$$milliseconds"; \
    else \
        printf '%-20s FAIL  %6d ms  see %s\n' "$$name" "$$milliseconds" "$$log"; failed=1; \
    fi; \
    grep '^FIGURE ' $$log || true; \
done < <($(3)); \
echo "all runs: $$total ms"
endef

.PHONY: test-eco2 check-eco2-bench-fault

$(ECO2_DEEP)/files.f: $(ECO2_DESIGN) tests/eco2/eco2.mk
	@mkdir -p $(@D)
	$(ECO2_FILE_LIST) > $@

$(ECO2_OWN)/files.f: $(ECO2_DESIGN) tests/eco2/eco2.mk
	@mkdir -p $(@D)
	ECO2_OWN=1 $(ECO2_FILE_LIST) > $@

$(ECO2_DEEP)/obj/Vrds_deep_tb: $(ECO2_DEEP)/files.f $(ECO2_SRC)/applied $(ECO2_CELLS)
	$(call eco2_build,$(ECO2_DEEP),rds_deep_tb) || { tail -n 20 $(ECO2_DEEP)/build.log; exit 1; }

$(ECO2_OWN)/obj/V$(ECO2_OWN_TOP): $(ECO2_OWN)/files.f $(ECO2_SRC)/applied $(ECO2_CELLS)
	$(call eco2_build,$(ECO2_OWN),$(ECO2_OWN_TOP)) || { tail -n 20 $(ECO2_OWN)/build.log; exit 1; }

# every run of the design file on the patched copy: the rds_deep bench's twelve, which write bit 32 of
# BUDGET as 0, then the ECO's own; the ECO's own top is only built, since sign-off runs it for coverage
# and mutants
test-eco2: $(ECO2_DEEP)/obj/Vrds_deep_tb $(ECO2_OWN)/obj/V$(ECO2_OWN_TOP)
	@failed=0; \
	$(call eco2_runs,$(ECO2_DEEP)/obj/Vrds_deep_tb,$(ECO2_DEEP),$(ECO2_DEEP_PLUSARGS)); \
	exit $$failed

# fault cases, each a sed script that breaks a copy of the patched context unit and the run of the
# design file's bench that must then fail
ECO2_FAULTS := \
    abort_term_dropped:overload_aborted \
    term_ungated:budget_bits \
    bit_not_reset:reset_bit \
    bit_from_33:budget_bits \
    context3_term_lost:budget_bits

ECO2_FAULT_SCRIPTS := $(foreach fault,$(ECO2_FAULTS),tests/eco2/$(firstword $(subst :, ,$(fault))).sed)

check-eco2-bench-fault: $(ECO2_SRC)/applied $(ECO2_CELLS) $(ECO2_FAULT_SCRIPTS)
	@status=0; \
	source=$(ECO2_SRC)/rtl/rds_context.sv; \
	for fault in $(ECO2_FAULTS); do \
	    name=$${fault%%:*}; run=$${fault#*:}; \
	    folder=$(ECO2_FAULT)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    sed -f tests/eco2/$$name.sed $$source > $$folder/rds_context.sv; \
	    if cmp -s $$source $$folder/rds_context.sv; then \
	        echo "$$name: the sed script changed nothing in $$source"; status=1; continue; \
	    fi; \
	    ECO2_SWAP=$$source=$$folder/rds_context.sv $(ECO2_FILE_LIST) > $$folder/files.f; \
	    $(call eco2_build,$$folder,rds_deep_tb) || { echo "$$name: build failed"; status=1; continue; }; \
	    $$folder/obj/Vrds_deep_tb +test=$$run +period_ns=$(ECO2_PERIOD_NS) > $$folder/run.log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$folder/run.log | grep -v '^\s*$$' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	        echo "$$name: run $$run passed on the faulty copy"; status=1; \
	    else \
	        echo "$$name: run $$run failed as it must: $$(grep -m 1 -o 'fail: cycle [0-9]*: .*' $$folder/run.log)"; \
	    fi; \
	done; \
	exit $$status
