# ECO 1.1: the ring rules checked at START
# The released RTL, bench and model stay as they are. The patches in eco/ apply to a copy of them.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json
ECO_BENCH := $(ECO_DIR)/bench

.PHONY: eco-src eco-test

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk model/*.sv)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

ECO_BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(ECO_BENCH)/files.f: $(ECO_DESIGN) $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)
	python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print("\n".join(d["files"] + "$(BENCH_CELLS)".split() + d["bench"]["files"]))' > $@

$(ECO_BENCH)/obj/Vrds_tb: $(ECO_BENCH)/files.f $(ECO_SRC)/applied $(BENCH_CELLS)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rds_tb -j $(BENCH_JOBS) \
	    --Mdir $(ECO_BENCH)/obj -f $(ECO_BENCH)/files.f > $(ECO_BENCH)/build.log 2>&1 \
	    || { tail -n 20 $(ECO_BENCH)/build.log; exit 1; }

# every run of the ECO's design file; a run passes only when its last line is BENCH PASS
eco-test: $(ECO_BENCH)/obj/Vrds_tb
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g; s/=/_/g'); \
	    log=$(ECO_BENCH)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(ECO_BENCH)/obj/Vrds_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	        printf '%-20s PASS  %6d ms\n' "$$name" "$$milliseconds"; \
	    else \
	        printf '%-20s FAIL  %6d ms  see %s\n' "$$name" "$$milliseconds" "$$log"; failed=1; \
	    fi; \
	    grep '^FIGURE ' $$log || true; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))'); \
	exit $$failed
