# fault case: the patched bench and model on the released RTL, whose START takes a job that reads
# past its ring end; passes only when the ring assertion fails the run
ECO_FAULT := $(ECO_DIR)/fault
ECO_FAULT_RUN := +test=ring_defect +ring_rules_unchecked

.PHONY: eco-ring-fault

$(ECO_FAULT)/files.f: design.json $(ECO_DESIGN) $(ECO_SRC)/applied
	@mkdir -p $(ECO_FAULT)
	python3 -c 'import json; rtl = json.load(open("design.json"))["files"]; bench = json.load(open("$(ECO_DESIGN)"))["bench"]["files"]; print("\n".join(rtl + "$(BENCH_CELLS)".split() + bench))' > $@

$(ECO_FAULT)/obj/Vrds_tb: $(ECO_FAULT)/files.f $(ECO_SRC)/applied $(BENCH_CELLS) $(wildcard rtl/*.sv)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rds_tb -j $(BENCH_JOBS) \
	    --Mdir $(ECO_FAULT)/obj -f $(ECO_FAULT)/files.f > $(ECO_FAULT)/build.log 2>&1 \
	    || { tail -n 20 $(ECO_FAULT)/build.log; exit 1; }

eco-ring-fault: $(ECO_FAULT)/obj/Vrds_tb
	@log=$(ECO_FAULT)/ring_defect.log; \
	$(ECO_FAULT)/obj/Vrds_tb $(ECO_FAULT_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	grep -e 'ar_in_ring' -e 'BENCH' $$log; \
	if [ $$code -ne 0 -o "$$last" != "BENCH PASS" ] && grep -q 'ar_in_ring: burst' $$log; then \
	    echo "eco-ring-fault PASS: the ring assertion fails the released RTL, see $$log"; \
	else \
	    echo "eco-ring-fault FAIL: no ring assertion on the released RTL, see $$log"; exit 1; \
	fi
