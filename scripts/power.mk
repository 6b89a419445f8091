POWER_DIR ?= build/power

# openroad reads the sign-off's database, which it wrote, and a stage's DEF
POWER_TIMER = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit

# the configuration of a sign-off folder, from the name in its report
power_config = signoff/$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"].replace("-", "_"))' $(1)/report.json).toml

.PHONY: power-breakdown power-breakdown-fault power-idle power-estimate

# breakdown of sign-off's power
# POWER_SIGNOFF lists sign-off folders, one report each; POWER_LAYOUT overrides each folder's own
# database, and takes the router's DEF, since openroad cannot read the router's database
POWER_SIGNOFF ?= build/signoff/rds build/signoff/rds-7500
POWER_LAYOUT ?=

power-breakdown: scripts/power_split.tcl scripts/power_breakdown.py
	@status=0; \
	for folder in $(POWER_SIGNOFF); do \
	    out=$(POWER_DIR)/$$(basename $$folder); \
	    layout=$${POWER_LAYOUT:-$$folder/layout/final.odb}; \
	    mkdir -p $$out; \
	    if [ ! -s $$out/clock_pins.tsv ] || [ $$out/clock_pins.tsv -ot $$folder/report.json ] || \
	       [ $$out/clock_pins.tsv -ot scripts/power_split.tcl ]; then \
	        rm -f $$out/clock_pins.tsv; \
	        echo "power-breakdown: $$folder on $$layout"; \
	        SIGNOFF_DIR=$$folder LAYOUT=$$layout OUT=$$out $(POWER_TIMER) scripts/power_split.tcl > $$out/split.log 2>&1 && \
	            grep -q '^SPLIT ' $$out/split.log || \
	            { tail -n 20 $$out/split.log; echo "power-breakdown: the power session failed, see $$out/split.log"; \
	              rm -f $$out/clock_pins.tsv; status=1; continue; }; \
	    fi; \
	    python3 scripts/power_breakdown.py $$out --signoff $$folder > $$out/breakdown.txt 2>&1 || status=1; \
	    cat $$out/breakdown.txt; echo; \
	done; \
	exit $$status

# the breakdown must refuse a table that kept only the clock network and the macros, and a folder
# without a rail's voltages; both reuse the power session of the first folder
POWER_FAULT := $(POWER_DIR)/fault

power-breakdown-fault: scripts/power_breakdown.py
	@folder=$(firstword $(POWER_SIGNOFF)); \
	split=$(POWER_DIR)/$$(basename $$folder); \
	test -s $$split/clock_pins.tsv || { echo "power-breakdown-fault: run make power-breakdown first, $$split is empty"; exit 1; }; \
	rm -rf $(POWER_FAULT); mkdir -p $(POWER_FAULT)/signoff/ir; \
	awk -F'\t' 'FNR == NR { kept[$$2] = 1; next } FNR == 1 || ($$1 in kept) || $$2 ~ /^fake/' \
	    $$split/clock_classes.tsv $$folder/power/instances.tsv > $(POWER_FAULT)/instances.tsv; \
	status=0; \
	python3 scripts/power_breakdown.py $$split --signoff $$folder --instances $(POWER_FAULT)/instances.tsv \
	    > $(POWER_FAULT)/lost_group.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS|ERROR)' $(POWER_FAULT)/lost_group.log; \
	test $$status -eq 1 || { echo "power-breakdown-fault: exit $$status on the table without the logic cells, 1 wanted"; exit 1; }; \
	grep -q '^FAIL  the groups add up to' $(POWER_FAULT)/lost_group.log || \
	    { echo "power-breakdown-fault: the sum was not refused"; exit 1; }; \
	for item in report.json power layout; do ln -s $$(realpath $$folder/$$item) $(POWER_FAULT)/signoff/$$item; done; \
	for file in VDD.log VDD.voltage.csv VSS.log; do ln -s $$(realpath $$folder/ir/$$file) $(POWER_FAULT)/signoff/ir/$$file; done; \
	status=0; \
	python3 scripts/power_breakdown.py $$split --signoff $(POWER_FAULT)/signoff --config $(call power_config,$$folder) \
	    > $(POWER_FAULT)/missing_file.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS|ERROR)' $(POWER_FAULT)/missing_file.log; \
	test $$status -eq 2 || { echo "power-breakdown-fault: exit $$status without VSS.voltage.csv, 2 wanted"; exit 1; }; \
	grep -q '^ERROR reading .*VSS.voltage.csv' $(POWER_FAULT)/missing_file.log || \
	    { echo "power-breakdown-fault: the missing file was not named"; exit 1; }; \
	echo "power-breakdown-fault: the lost group and the missing file were refused as expected"

# idle power: the netlist through both resets, then every input idle; the activity of the window
# alone, on each sign-off folder's libraries, parasitics and port loads at its configuration's functional period
IDLE_SIGNOFF ?= build/signoff/rds build/signoff/rds-7500
POWER_NETLIST ?= build/rds/final.v
IDLE_WINDOW_NS ?= 1000
IDLE_CYCLES ?= 4000
# rds_deep's run passes IDLE_DEFINES="-D IDLE_TOP=rds_deep -D IDLE_ID_BITS=5"
IDLE_DEFINES ?=
IDLE_FILES = $(IDLE_DEFINES) tests/power/idle_tb.sv $(POWER_NETLIST) $(NETLIST_MODELS)

power-idle: tests/power/idle_tb.sv scripts/power_split.tcl scripts/power_breakdown.py $(CELL_MODELS)
	@test -f $(POWER_NETLIST) || { echo "power-idle: no netlist $(POWER_NETLIST)"; exit 1; }
	@status=0; \
	for folder in $(IDLE_SIGNOFF); do \
	    name=$$(basename $$folder); \
	    out=$(POWER_DIR)/idle-$$name; \
	    period=$$(python3 -c 'import sys, tomllib; load = lambda path: tomllib.load(open(path, "rb")); top = load(sys.argv[1]); includes = top.get("include", []); includes = [includes] if isinstance(includes, str) else includes; modes = top.get("mode", []) + [mode for path in includes for mode in load(path).get("mode", [])]; print([float(m["vars"]["CORE_PERIOD_PS"]) for m in modes if m["name"] == "func"][0] / 1e3)' \
	        $(call power_config,$$folder)) || \
	        { echo "power-idle: no functional core_clk period in the configuration of $$folder"; status=1; continue; }; \
	    rm -rf $$out; mkdir -p $$out; \
	    echo "power-idle: $(POWER_NETLIST) at $$period ns, $(IDLE_CYCLES) cycles from $(IDLE_WINDOW_NS) ns"; \
	    sim=0; \
	    timeout $(CHECK_TIMEOUT) $(call SIM_ACTIVITY,idle_tb,$$out/idle.saif,$$(( $(IDLE_WINDOW_NS) * 1000 )),idle_tb.dut,$(IDLE_FILES)) \
	        +period_ns=$$period +window_ns=$(IDLE_WINDOW_NS) +idle_cycles=$(IDLE_CYCLES) > $$out/sim.log 2>&1 || sim=$$?; \
	    grep '^IDLE' $$out/sim.log; \
	    if [ $$sim -ne 0 ] || [ "$$(grep '^IDLE' $$out/sim.log | tail -n 1)" != "IDLE PASS" ]; then \
	        echo "power-idle: simulator exit $$sim, see $$out/sim.log"; status=1; continue; \
	    fi; \
	    SIGNOFF_DIR=$$folder LAYOUT=$${POWER_LAYOUT:-$$folder/layout/final.odb} SAIF=$$out/idle.saif SAIF_SCOPE=idle_tb/dut \
	        OUT=$$out $(POWER_TIMER) scripts/power_split.tcl > $$out/split.log 2>&1 && grep -q '^SPLIT ' $$out/split.log || \
	        { tail -n 20 $$out/split.log; echo "power-idle: the power session failed, see $$out/split.log"; status=1; continue; }; \
	    python3 scripts/power_breakdown.py $$out --config $(call power_config,$$folder) \
	        --title "idle, $$name layout at core_clk $$period ns, cam_clk 1.876 ns, TT, $(IDLE_CYCLES) core_clk cycles" \
	        > $$out/breakdown.txt 2>&1 || status=1; \
	    cat $$out/annotation.txt $$out/breakdown.txt; echo; \
	done; \
	exit $$status

# placement estimate: the stage's netlist under the bench's workload, parasitics estimated from
# the stage's placement; a relative figure for layout rounds before routing
# openroad reads the stage's DEF, since it cannot read the router's database
POWER_STAGE ?= place
ESTIMATE_CONFIG ?= signoff/rds_7500.toml
ESTIMATE_PERIOD_NS ?= 1.0666
ESTIMATE_SIGNOFF ?=
ESTIMATE_DIR = $(POWER_DIR)/estimate-$(POWER_STAGE)
ESTIMATE_BENCH = rtl/rds_pkg.sv $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.startswith(("tests/bench/", "model/fake"))))')
ESTIMATE_FILES = $(ESTIMATE_BENCH) build/rds/$(POWER_STAGE).v $(NETLIST_MODELS)

power-estimate: scripts/power_split.tcl scripts/power_breakdown.py $(CELL_MODELS)
	@for file in build/rds/$(POWER_STAGE).v build/rds/$(POWER_STAGE).def; do \
	    test -s $$file || { echo "power-estimate: no $$file"; exit 1; }; \
	done
	@rm -rf $(ESTIMATE_DIR); mkdir -p $(ESTIMATE_DIR)
	@echo "power-estimate: workload on build/rds/$(POWER_STAGE).v at $(ESTIMATE_PERIOD_NS) ns"
	@sim=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_ACTIVITY,rds_tb,$(ESTIMATE_DIR)/workload.saif,0,rds_tb.dut,$(ESTIMATE_FILES)) \
	    +test=workload +period_ns=$(ESTIMATE_PERIOD_NS) > $(ESTIMATE_DIR)/sim.log 2>&1 || sim=$$?; \
	grep -E '^(FIGURE|BENCH)' $(ESTIMATE_DIR)/sim.log; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e 'warning:' $(ESTIMATE_DIR)/sim.log | grep -v '^\s*$$' | tail -n 1); \
	test $$sim -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(ESTIMATE_DIR)/sim.log || \
	    { echo "power-estimate: simulator exit $$sim, last line '$$last', see $(ESTIMATE_DIR)/sim.log"; exit 1; }
	@CORE_PERIOD_PS=$$(python3 -c "print($(ESTIMATE_PERIOD_NS) * 1000)") LAYOUT=build/rds/$(POWER_STAGE).def SAIF=$(ESTIMATE_DIR)/workload.saif SAIF_SCOPE=rds_tb/dut OUT=$(ESTIMATE_DIR) \
	    $(POWER_TIMER) scripts/power_split.tcl > $(ESTIMATE_DIR)/split.log 2>&1 && grep -q '^SPLIT ' $(ESTIMATE_DIR)/split.log || \
	    { tail -n 20 $(ESTIMATE_DIR)/split.log; echo "power-estimate: the power session failed, see $(ESTIMATE_DIR)/split.log"; exit 1; }
	@python3 scripts/power_breakdown.py $(ESTIMATE_DIR) --config $(ESTIMATE_CONFIG) \
	    --title "estimate, $(POWER_STAGE) at core_clk $(ESTIMATE_PERIOD_NS) ns, TT, workload, parasitics from placement" \
	    $(if $(ESTIMATE_SIGNOFF),--compare $(ESTIMATE_SIGNOFF)) > $(ESTIMATE_DIR)/breakdown.txt 2>&1; \
	status=$$?; cat $(ESTIMATE_DIR)/annotation.txt $(ESTIMATE_DIR)/breakdown.txt; exit $$status
