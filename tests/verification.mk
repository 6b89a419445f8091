VERIFY_DIR ?= build/verify
VERIFY_PERIOD_NS ?= 1.0666
VERIFY_RTL := rtl/rds_pkg.sv $(filter-out rtl/rds_pkg.sv,$(sort $(wildcard rtl/rds*.sv)))

.PHONY: check-fetch-rate check-fetch-rate-fault check-fetch-rate-deep check-fetch-rate-deep-fault check-ring-fault \
    check-bench-checkers-fault check-fetch-stray check-fetch-stray-fault

# fetch engine alone at fixed fabric latencies
FETCH_BENCH := $(VERIFY_DIR)/fetch
FETCH_SOURCES := rtl/rds_pkg.sv rtl/rds_fetch.sv rtl/rds_clock_gate.sv rtl/rds_regfile_128x64.sv \
    model/fakeregfile_128x64.sv tb/cells/icg_model.sv \
    tests/fetch/fetch_rate_tb.sv
FETCH_LATENCIES ?= 117 211 223 258

$(FETCH_BENCH)/obj/Vfetch_rate_tb: $(FETCH_SOURCES)
	@mkdir -p $(FETCH_BENCH)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fetch_rate_tb -j $(BENCH_JOBS) \
	    --Mdir $(FETCH_BENCH)/obj $(FETCH_SOURCES) > $(FETCH_BENCH)/build.log 2>&1 \
	    || { tail -n 20 $(FETCH_BENCH)/build.log; exit 1; }

# one run of the fetch bench, rds's unless BENCH is given; passes only when its last line is BENCH PASS
# $(call fetch_run,PLUSARGS,LOG[,BENCH])
define fetch_run
$(or $(3),$(FETCH_BENCH)/obj/Vfetch_rate_tb) $(1) +period_ns=$(VERIFY_PERIOD_NS) > $(2) 2>&1; \
code=$$?; \
last=$$(grep -v -e '^- ' -e '^FIGURE ' $(2) | grep -v '^\s*$$' | tail -n 1); \
test $$code -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q -e 'BENCH FAIL' -e '%Error' $(2)
endef

figure = $$(sed -n 's/^FIGURE $(1) //p' $(2))

check-fetch-rate: $(FETCH_BENCH)/obj/Vfetch_rate_tb
	@failed=0; \
	table=$(FETCH_BENCH)/rate.txt; \
	printf '%-8s %-8s %-10s %-8s %-8s %-8s %-8s %s\n' latency ns beats/cyc tile tile_ns cover cover_ns result > $$table; \
	for latency in $(FETCH_LATENCIES); do \
	    log=$(FETCH_BENCH)/latency$$latency.log; \
	    if $(call fetch_run,+latency=$$latency,$$log); then result=PASS; else result="FAIL see $$log"; failed=1; fi; \
	    printf '%-8s %-8s %-10s %-8s %-8s %-8s %-8s %s\n' $$latency $(call figure,latency_ns,$$log) \
	        $(call figure,beats_per_cycle,$$log) $(call figure,tile_cycles,$$log) $(call figure,tile_ns,$$log) \
	        $(call figure,cover_cycles,$$log) $(call figure,cover_ns,$$log) "$$result" >> $$table; \
	done; \
	cat $$table; \
	exit $$failed

# a slave that flips one bit of the 500th beat must fail the run
check-fetch-rate-fault: $(FETCH_BENCH)/obj/Vfetch_rate_tb
	@log=$(FETCH_BENCH)/corrupt.log; \
	if $(call fetch_run,+latency=117 +corrupt_beat=500,$$log); then \
	    echo "check-fetch-rate-fault: the corrupted beat passed, see $$log"; exit 1; \
	fi; \
	grep -m 3 'BENCH FAIL' $$log; \
	grep -q 'data .*expected' $$log || { echo "check-fetch-rate-fault: no data error, see $$log"; exit 1; }; \
	echo "check-fetch-rate-fault: the corrupted beat was refused as expected"

# the fetch engine at rds_deep's sizes; a run takes 16 tiles, because at these latencies the tile
# interval repeats only every seven tiles, which the four intervals of a 6-tile run do not span
FETCH_DEEP := $(VERIFY_DIR)/fetch_deep
FETCH_DEEP_SIZES := -GIDS=32 -GROWS=32 -GSLOTS=256 -GEXACT_GATES=1
FETCH_DEEP_LATENCIES ?= 117 211 258 375
FETCH_DEEP_RUN := +tiles=16 +tile_limit=1300
FETCH_DEEP_LIMIT_LATENCY := 375
FETCH_DEEP_COVER_GOAL := 422
FETCH_DEEP_SEARCH_TOP := 750

# $(call fetch_deep_bench,FOLDER,RTL_FETCH)
define fetch_deep_bench
$(1)/obj/Vfetch_rate_tb: $(subst rtl/rds_fetch.sv,$(2),$(FETCH_SOURCES))
	@mkdir -p $(1)
	$$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fetch_rate_tb $(FETCH_DEEP_SIZES) \
	    -j $$(BENCH_JOBS) --Mdir $(1)/obj $$^ > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(eval $(call fetch_deep_bench,$(FETCH_DEEP),rtl/rds_fetch.sv))

# $(call fetch_deep_row,LATENCY,LOG,TABLE): one run and its row; sets result
define fetch_deep_row
if $(call fetch_run,$(FETCH_DEEP_RUN) +latency=$(1),$(2),$(FETCH_DEEP)/obj/Vfetch_rate_tb); then \
    result=PASS; else result="FAIL see $(2)"; failed=1; fi; \
printf '%-8s %-8s %-10s %-8s %-8s %-8s %-8s %-8s %s\n' $(1) $(call figure,latency_ns,$(2)) \
    $(call figure,beats_per_cycle,$(2)) $(call figure,tile_cycles,$(2)) $(call figure,tile_ns,$(2)) \
    $(call figure,tile_margin_cycles,$(2)) $(call figure,cover_cycles,$(2)) $(call figure,cover_ns,$(2)) \
    "$$result" >> $(3)
endef

# runs at fixed latencies, then the measured cover: the largest latency whose tile is at most
# 1,300 cycles, found by halving between the limit run and a latency far beyond the ring
check-fetch-rate-deep: $(FETCH_DEEP)/obj/Vfetch_rate_tb
	@failed=0; \
	table=$(FETCH_DEEP)/rate.txt; \
	printf '%-8s %-8s %-10s %-8s %-8s %-8s %-8s %-8s %s\n' latency ns beats/cyc tile tile_ns margin cover cover_ns result \
	    > $$table; \
	for latency in $(FETCH_DEEP_LATENCIES); do \
	    log=$(FETCH_DEEP)/latency$$latency.log; \
	    $(call fetch_deep_row,$$latency,$$log,$$table); \
	done; \
	within() { test -n "$$1" && case "$$1" in -*) false ;; *) true ;; esac; }; \
	limit_margin=$(call figure,tile_margin_cycles,$(FETCH_DEEP)/latency$(FETCH_DEEP_LIMIT_LATENCY).log); \
	low=$(FETCH_DEEP_LIMIT_LATENCY); \
	high=$(FETCH_DEEP_SEARCH_TOP); \
	log=$(FETCH_DEEP)/search$$high.log; \
	if ! $(call fetch_run,$(FETCH_DEEP_RUN) +latency=$$high,$$log,$(FETCH_DEEP)/obj/Vfetch_rate_tb); then \
	    echo "run at $$high cycles failed, see $$log"; failed=1; \
	elif within $$(sed -n 's/^FIGURE tile_margin_cycles //p' $$log); then \
	    echo "the tile is within 1,300 cycles even at $$high cycles of latency"; failed=1; \
	fi; \
	if ! within "$$limit_margin"; then \
	    echo "the tile at $(FETCH_DEEP_LIMIT_LATENCY) cycles is above 1,300 cycles"; failed=1; \
	fi; \
	while [ $$failed -eq 0 -a $$((high - low)) -gt 1 ]; do \
	    middle=$$(( (low + high) / 2 )); \
	    log=$(FETCH_DEEP)/search$$middle.log; \
	    if ! $(call fetch_run,$(FETCH_DEEP_RUN) +latency=$$middle,$$log,$(FETCH_DEEP)/obj/Vfetch_rate_tb); then \
	        echo "run at $$middle cycles failed, see $$log"; failed=1; \
	    elif within $$(sed -n 's/^FIGURE tile_margin_cycles //p' $$log); then \
	        low=$$middle; \
	    else \
	        high=$$middle; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    for latency in $$low $$high; do \
	        log=$(FETCH_DEEP)/latency$$latency.log; \
	        $(call fetch_deep_row,$$latency,$$log,$$table); \
	    done; \
	fi; \
	cat $$table; \
	cover_ns=$(call figure,latency_ns,$(FETCH_DEEP)/latency$$low.log); \
	if [ $$failed -eq 0 ]; then \
	    echo "cover $$low cycles ($$cover_ns ns), the next latency's tile is above 1,300 cycles"; \
	    if [ $$low -lt $(FETCH_DEEP_COVER_GOAL) ]; then \
	        echo "the cover is below $(FETCH_DEEP_COVER_GOAL) cycles"; failed=1; \
	    fi; \
	fi; \
	exit $$failed

# the fetch engine whose reorder write gates take the bank from the region's base slot, not from
# the beat's own slot; a region across slots 127/128 or 255/0 then writes part of its burst into
# the other bank, and the run must fail on the data
FETCH_DEEP_FAULT := $(VERIFY_DIR)/fetch_deep_fault

$(FETCH_DEEP_FAULT)/rds_fetch.sv: tests/fetch/bank_from_region.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(eval $(call fetch_deep_bench,$(FETCH_DEEP_FAULT),$(FETCH_DEEP_FAULT)/rds_fetch.sv))

check-fetch-rate-deep-fault: $(FETCH_DEEP_FAULT)/obj/Vfetch_rate_tb
	@log=$(FETCH_DEEP_FAULT)/bank.log; \
	if $(call fetch_run,$(FETCH_DEEP_RUN) +latency=$(FETCH_DEEP_LIMIT_LATENCY),$$log,$<); then \
	    echo "check-fetch-rate-deep-fault: the bank taken from the region passed, see $$log"; exit 1; \
	fi; \
	grep -m 3 'BENCH FAIL' $$log; \
	grep -q 'data .*expected' $$log || { echo "check-fetch-rate-deep-fault: no data error, see $$log"; exit 1; }; \
	echo "check-fetch-rate-deep-fault: the bank taken from the region was refused as expected"

# stray read beats at rds's sizes and gates, at the engine's default wide gates and at rds_deep's sizes
# Another fetch engine (FETCH_STRAY_SOURCE) must be built under another VERIFY_DIR, because the bench
# folders are named by configuration alone.
FETCH_STRAY := $(VERIFY_DIR)/fetch_stray
FETCH_STRAY_SOURCE ?= rtl/rds_fetch.sv
FETCH_STRAY_SOURCES := rtl/rds_pkg.sv rtl/rds_fetch.sv rtl/rds_clock_gate.sv rtl/rds_regfile_128x64.sv \
    model/fakeregfile_128x64.sv tb/cells/icg_model.sv tests/fetch/fetch_stray_tb.sv
FETCH_STRAY_CONFIGS := rds wide deep
FETCH_STRAY_SIZES_rds := -GEXACT_GATES=1
FETCH_STRAY_SIZES_wide :=
FETCH_STRAY_SIZES_deep := $(FETCH_DEEP_SIZES)
FETCH_STRAY_SEEDS ?= 1 2 3
FETCH_STRAY_RUNS := between held same_edge $(addprefix random,$(FETCH_STRAY_SEEDS))

# $(call fetch_stray_bench,FOLDER,RTL_FETCH,SIZES)
define fetch_stray_bench
$(1)/obj/Vfetch_stray_tb: $(subst rtl/rds_fetch.sv,$(2),$(FETCH_STRAY_SOURCES))
	@mkdir -p $(1)
	$$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fetch_stray_tb $(3) \
	    -j $$(BENCH_JOBS) --Mdir $(1)/obj $$^ > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(call fetch_stray_runs,FOLDER) writes every run of every configuration to FOLDER/stray.txt and sets
# failed, passed and logs
define fetch_stray_runs
failed=0; \
passed=0; \
logs=; \
table=$(1)/stray.txt; \
printf '%-6s %-10s %-6s %-7s %-6s %-7s %-7s %s\n' config run rows bursts beats strays cycles result > $$table; \
for config in $(FETCH_STRAY_CONFIGS); do \
    for run in $(FETCH_STRAY_RUNS); do \
        log=$(1)/$$config/$$run.log; \
        logs="$$logs $$log"; \
        case $$run in random*) args="+test=random +seed=$${run#random}" ;; *) args="+test=$$run" ;; esac; \
        if $(call fetch_run,$$args,$$log,$(1)/$$config/obj/Vfetch_stray_tb); then \
            result=PASS; passed=$$((passed + 1)); else result="FAIL see $$log"; failed=1; fi; \
        printf '%-6s %-10s %-6s %-7s %-6s %-7s %-7s %s\n' $$config $$run "$(call figure,rows,$$log)" \
            "$(call figure,bursts,$$log)" "$(call figure,beats,$$log)" "$(call figure,strays,$$log)" \
            "$(call figure,cycles,$$log)" "$$result" >> $$table; \
    done; \
done; \
cat $$table
endef

$(foreach config,$(FETCH_STRAY_CONFIGS),$(eval $(call fetch_stray_bench,$(FETCH_STRAY)/$(config),$(FETCH_STRAY_SOURCE),$(FETCH_STRAY_SIZES_$(config)))))

check-fetch-stray: $(foreach config,$(FETCH_STRAY_CONFIGS),$(FETCH_STRAY)/$(config)/obj/Vfetch_stray_tb)
	@$(call fetch_stray_runs,$(FETCH_STRAY)); \
	exit $$failed

# the fetch engine whose ID table takes a beat for any ID with beats left from the burst's allocation
# on, which every run must refuse with a data or beat count error
FETCH_STRAY_FAULT := $(VERIFY_DIR)/fetch_stray_fault

$(FETCH_STRAY_FAULT)/rds_fetch.sv: tests/fetch/taken_before_ar.sed rtl/rds_fetch.sv
	$(call edited_copy,$<,rtl/rds_fetch.sv,$@)

$(foreach config,$(FETCH_STRAY_CONFIGS),$(eval $(call fetch_stray_bench,$(FETCH_STRAY_FAULT)/$(config),$(FETCH_STRAY_FAULT)/rds_fetch.sv,$(FETCH_STRAY_SIZES_$(config)))))

check-fetch-stray-fault: $(foreach config,$(FETCH_STRAY_CONFIGS),$(FETCH_STRAY_FAULT)/$(config)/obj/Vfetch_stray_tb)
	@$(call fetch_stray_runs,$(FETCH_STRAY_FAULT)); \
	missed=0; \
	for log in $$logs; do \
	    grep -q -e 'data .*expected' -e 'beats out, expected' $$log \
	        || { echo "check-fetch-stray-fault: no data or count error in $$log"; missed=1; }; \
	done; \
	if [ $$passed -ne 0 -o $$missed -ne 0 ]; then \
	    echo "check-fetch-stray-fault: $$passed runs passed the engine that takes stray beats"; exit 1; \
	fi; \
	echo "check-fetch-stray-fault: every run refused the engine that takes stray beats, as expected"

# ring assertion fault case: the bench on a copy of the RTL whose START takes a job that reads past
# its ring end, as release 1.0 did; passes only when the ring assertion fails the run
RING_FAULT := $(VERIFY_DIR)/ring_fault
RING_FAULT_RUN := +test=ring_defect +ring_rules_unchecked

$(RING_FAULT)/rds_context.sv: tests/bench/ring_unchecked.sed rtl/rds_context.sv
	$(call edited_copy,$<,rtl/rds_context.sv,$@)

$(RING_FAULT)/files.f: design.json tb/bench.mk tests/verification.mk
	@mkdir -p $(RING_FAULT)
	python3 -c 'import json; print("\n".join("$(filter-out rtl/rds_context.sv,$(VERIFY_RTL)) $(RING_FAULT)/rds_context.sv $(BENCH_CELLS)".split() + json.load(open("design.json"))["bench"]["files"]))' > $@

$(RING_FAULT)/obj/Vrds_tb: $(RING_FAULT)/files.f $(RING_FAULT)/rds_context.sv $(VERIFY_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rds_tb -j $(BENCH_JOBS) \
	    --Mdir $(RING_FAULT)/obj -f $(RING_FAULT)/files.f > $(RING_FAULT)/build.log 2>&1 \
	    || { tail -n 20 $(RING_FAULT)/build.log; exit 1; }

check-ring-fault: $(RING_FAULT)/obj/Vrds_tb
	@log=$(RING_FAULT)/ring_defect.log; \
	$(RING_FAULT)/obj/Vrds_tb $(RING_FAULT_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	grep -e 'ar_in_ring' -e 'BENCH' $$log | head -n 5; \
	if [ $$code -ne 0 -o "$$last" != "BENCH PASS" ] && grep -q 'ar_in_ring: burst' $$log; then \
	    echo "check-ring-fault: the ring assertion fails the copy without ring refusals, see $$log"; \
	else \
	    echo "check-ring-fault: no ring assertion on the copy without ring refusals, see $$log"; exit 1; \
	fi

# bench checkers' fault cases, each a bench on a copy of the RTL with one edited file: an ISP output
# register that keeps isp_tlast through a core reset, and response queue entries that reset to a
# nonzero word, which the response register shows before the first response
CHECKER_FAULT := $(VERIFY_DIR)/checker_fault
CHECKER_FAULT_RUN := +test=commands
CHECKER_FAULT_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

$(CHECKER_FAULT)/isp/rds_isp_out.sv: tests/bench/tlast_reset_fault.sed rtl/rds_isp_out.sv
	$(call edited_copy,$<,rtl/rds_isp_out.sv,$@)

$(CHECKER_FAULT)/response/rds_cmd.sv: tests/bench/response_reset_fault.sed rtl/rds_cmd.sv
	$(call edited_copy,$<,rtl/rds_cmd.sv,$@)

# $(call checker_fault_bench,CASE,EDITED_FILE)
define checker_fault_bench
$(CHECKER_FAULT)/$(1)/files.f: design.json tb/bench.mk tests/verification.mk
	@mkdir -p $(CHECKER_FAULT)/$(1)
	python3 -c 'import json; print("\n".join("$(filter-out rtl/$(2),$(VERIFY_RTL)) $(CHECKER_FAULT)/$(1)/$(2) $(BENCH_CELLS)".split() + json.load(open("design.json"))["bench"]["files"]))' > $$@

$(CHECKER_FAULT)/$(1)/obj/Vbench: $(CHECKER_FAULT)/$(1)/files.f $(CHECKER_FAULT)/$(1)/$(2) $(VERIFY_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(CHECKER_FAULT_TOP) -j $(BENCH_JOBS) \
	    --prefix Vbench --Mdir $(CHECKER_FAULT)/$(1)/obj -f $(CHECKER_FAULT)/$(1)/files.f > $(CHECKER_FAULT)/$(1)/build.log 2>&1 \
	    || { tail -n 20 $(CHECKER_FAULT)/$(1)/build.log; exit 1; }
endef

$(eval $(call checker_fault_bench,isp,rds_isp_out.sv))
$(eval $(call checker_fault_bench,response,rds_cmd.sv))

check-bench-checkers-fault: $(CHECKER_FAULT)/isp/obj/Vbench $(CHECKER_FAULT)/response/obj/Vbench
	@status=0; \
	for case in 'isp|reset_outputs: ISP port|the copy that keeps isp_tlast' \
	            'response|response_outputs: idle cmd_rsp_tdata|the copy whose queue resets to a nonzero word'; do \
	    name=$${case%%|*}; rest=$${case#*|}; message=$${rest%%|*}; what=$${rest#*|}; \
	    log=$(CHECKER_FAULT)/$$name/commands.log; \
	    $(CHECKER_FAULT)/$$name/obj/Vbench $(CHECKER_FAULT_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    grep -m 2 -e 'reset_outputs:' -e 'response_outputs:' $$log; \
	    if grep -q "$$message" $$log; then \
	        echo "check-bench-checkers-fault: a checker fails $$what, see $$log"; \
	    else \
	        echo "check-bench-checkers-fault: no checker error on $$what, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

-include tests/survivors/survivors.mk
