DEEP_BENCH := build/deep_bench
DEEP_DESIGN := design_deep.json
DEEP_JOBS ?= 3

# the kit's clock-gate cell has no model in the design's file list, so local runs add their own
DEEP_CELLS := tb/cells/icg_model.sv tb/cells/inv_model.sv tb/cells/ao22_model.sv

DEEP_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DEEP_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
DEEP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DEEP_DESIGN)"))["clocks"][0]["period_ns"])')

# file list of the design file, with one source replaced by another where asked
# $(call deep_file_list,SOURCE,REPLACEMENT)
deep_file_list = python3 -c 'import json; d = json.load(open("$(DEEP_DESIGN)")); \
    print("\n".join([{"$(1)": "$(2)"}.get(f, f) for f in d["files"]] + "$(DEEP_CELLS)".split() + d["bench"]["files"]))'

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
	$(call deep_file_list,,) > $@

$(DEEP_BENCH)/obj/Vrds_deep_tb: $(DEEP_BENCH)/files.f $(DEEP_SOURCES) $(DEEP_CELLS)
	$(call deep_build,$(DEEP_BENCH))

test-deep: $(DEEP_BENCH)/obj/Vrds_deep_tb
	$(call deep_runs,$(DEEP_BENCH)/obj/Vrds_deep_tb,$(DEEP_BENCH),$(DEEP_PLUSARGS))
