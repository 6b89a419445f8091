POWER_DIR ?= build/power

# openroad reads the sign-off's database, which it wrote, and a stage's DEF
POWER_TIMER = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit

# the configuration of a sign-off folder, from the name in its report
power_config = signoff/$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"].replace("-", "_"))' $(1)/report.json).toml

.PHONY: power-breakdown power-breakdown-fault power-idle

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
# alone, on each sign-off folder's libraries, parasitics and port loads at its own period
IDLE_SIGNOFF ?= build/signoff/rds build/signoff/rds-7500
POWER_NETLIST ?= build/rds/final.v
IDLE_WINDOW_NS ?= 1000
IDLE_CYCLES ?= 4000
IDLE_FILES = tests/power/idle_tb.sv $(POWER_NETLIST) $(NETLIST_MODELS)

power-idle: tests/power/idle_tb.sv scripts/power_split.tcl scripts/power_breakdown.py $(CELL_MODELS)
	@test -f $(POWER_NETLIST) || { echo "power-idle: no netlist $(POWER_NETLIST)"; exit 1; }
	@status=0; \
	for folder in $(IDLE_SIGNOFF); do \
	    name=$$(basename $$folder); \
	    out=$(POWER_DIR)/idle-$$name; \
	    period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["period_core_clk_ns"])' $$folder/report.json) || \
	        { echo "power-idle: no core_clk period in $$folder/report.json"; status=1; continue; }; \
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
