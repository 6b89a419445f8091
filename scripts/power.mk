POWER_DIR ?= build/power

# openroad reads the sign-off's database, which it wrote, and a stage's DEF
POWER_TIMER = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit

# the configuration of a sign-off folder, from the name in its report
power_config = signoff/$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"].replace("-", "_"))' $(1)/report.json).toml

.PHONY: power-breakdown power-breakdown-fault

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
