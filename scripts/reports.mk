SIGNOFF_DIR ?= build/signoff/$(if $(filter rds_deep,$(DESIGN)),rds-deep,rds)
REPORT_DIR ?= build/reports$(if $(filter rds_deep,$(DESIGN)),/rds_deep)
REPORT_THREADS ?= 4

# The sign-off database is read by openroad, which wrote it. Each session takes REPORT_THREADS, so
# run these targets one at a time.
REPORT_TIMER = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit
REPORT_SESSION = scripts/signoff_session.tcl flow/settings.tcl $(SIGNOFF_DIR)/layout/final.odb

PATH_TABLES := $(foreach session,func_SS_setup func_FF_hold shift_SS_setup shift_FF_hold,$(REPORT_DIR)/paths_$(session).tsv)

.PHONY: path-report exception-report exception-report-fault

# worst paths: ten of each check in func, five in shift
# the stem is MODE_CORNER_CHECK
$(REPORT_DIR)/paths_%.tsv: scripts/path_report.tcl $(REPORT_SESSION) constraints/rds_func.sdc constraints/rds_shift.sdc
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	count=$$(test $$1 = func && echo 10 || echo 5); \
	echo "path report: $$3 of $$1 at $$2"; \
	SIGNOFF_DIR=$(SIGNOFF_DIR) MODE=$$1 CORNER=$$2 CHECK=$$3 COUNT=$$count SDC=constraints/rds_$$1.sdc OUT=$@ \
	    $(REPORT_TIMER) scripts/path_report.tcl > $(REPORT_DIR)/paths_$*.log 2>&1 || \
	    { tail -n 20 $(REPORT_DIR)/paths_$*.log; echo "path report: $* failed, see $(REPORT_DIR)/paths_$*.log"; exit 1; }
	@test -s $@ || { echo "path report: no paths in $@"; exit 1; }

$(REPORT_DIR)/path_report.rst: scripts/path_report.py $(PATH_TABLES)
	python3 scripts/path_report.py $@ $(PATH_TABLES)

path-report: $(REPORT_DIR)/path_report.rst
	@cat $<

# exceptions of each mode, and no exception within one clock
$(REPORT_DIR)/exceptions_%.txt: scripts/exception_report.tcl $(REPORT_SESSION) constraints/rds_%.sdc
	@mkdir -p $(@D)
	@echo "exception report: $*"
	@status=0; \
	SIGNOFF_DIR=$(SIGNOFF_DIR) MODE=$* CORNER=SS SDC=constraints/rds_$*.sdc OUT=$(REPORT_DIR)/exceptions_$* \
	    $(REPORT_TIMER) scripts/exception_report.tcl > $(REPORT_DIR)/exceptions_$*.log 2>&1 || status=$$?; \
	grep -q '^EXCEPTIONS PASS $*:' $(REPORT_DIR)/exceptions_$*.log && test $$status -eq 0 || \
	    { tail -n 30 $(REPORT_DIR)/exceptions_$*.log; echo "exception report: $* failed with exit $$status"; rm -f $@; exit 1; }

exception-report: $(REPORT_DIR)/exceptions_func.txt $(REPORT_DIR)/exceptions_shift.txt
	@cat $^

# the report must refuse a false path between two core_clk registers
exception-report-fault: scripts/exception_report.tcl $(REPORT_SESSION) tests/cases/exception_fault.sdc
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	SIGNOFF_DIR=$(SIGNOFF_DIR) MODE=func CORNER=SS SDC=tests/cases/exception_fault.sdc OUT=$(REPORT_DIR)/exceptions_fault \
	    $(REPORT_TIMER) scripts/exception_report.tcl > $(REPORT_DIR)/exceptions_fault.log 2>&1 || status=$$?; \
	grep -E '^ +tests/cases/exception_fault.sdc:[0-9]+ |^EXCEPTIONS' $(REPORT_DIR)/exceptions_fault.log; \
	test $$status -eq 1 || { tail -n 30 $(REPORT_DIR)/exceptions_fault.log; echo "exception-report-fault: exit $$status, not a refusal"; exit 1; }; \
	grep -q '^EXCEPTIONS FAIL func:' $(REPORT_DIR)/exceptions_fault.log || { echo "exception-report-fault: no FAIL line"; exit 1; }; \
	grep -Eq '^ +tests/cases/exception_fault.sdc:[0-9]+ set_false_path covers .*stride\[0\].* to .*backward_wrap\[39\].* within core_clk' \
	    $(REPORT_DIR)/exceptions_fault.log || { echo "exception-report-fault: the fault line was not named"; exit 1; }; \
	echo "exception-report-fault: the false path within core_clk was refused as expected"

# what-if timing: a released layout against another configuration's limits, and its failing
# endpoints grouped by unit, long-path class and register
# WHATIF_LAYOUT holds the release's synth.v, final.def and final.gds, rebuilt from its commit
WHATIF_CONFIG ?= signoff/rds_7500.toml
WHATIF_LAYOUT ?= build/whatif/layout
WHATIF_ENDPOINTS ?= 2500
WHATIF_DIR := build/whatif
WHATIF_SIGNOFF := $(WHATIF_DIR)/signoff

.PHONY: whatif-timing

whatif-timing: scripts/path_report.tcl scripts/endpoint_groups.py $(WHATIF_CONFIG)
	@mkdir -p $(WHATIF_DIR)
	@for file in synth.v final.def final.gds; do \
	    test -s $(WHATIF_LAYOUT)/$$file || { echo "whatif-timing: no $(WHATIF_LAYOUT)/$$file"; exit 1; }; \
	done
	sed -e '0,/^name = .*/s//name = "whatif"/' -e 's,"build/rds/,"$(WHATIF_LAYOUT)/,' $(WHATIF_CONFIG) > $(WHATIF_DIR)/whatif.toml
	-env -u CORE_PERIOD_PS signoff run $(WHATIF_DIR)/whatif.toml --only timing --out $(WHATIF_SIGNOFF) -j $(REPORT_THREADS) \
	    > $(WHATIF_DIR)/signoff.log 2>&1
	grep -E '^(PASS|FAIL) |^ +fail ' $(WHATIF_DIR)/signoff.log
	period=$$(sed -n 's/.*CORE_PERIOD_PS = "\([0-9.]*\)".*/\1/p' $(WHATIF_CONFIG)); \
	CORE_PERIOD_PS=$$period SIGNOFF_DIR=$(WHATIF_SIGNOFF) MODE=func CORNER=SS CHECK=setup COUNT=$(WHATIF_ENDPOINTS) \
	    SDC=constraints/rds_func.sdc OUT=$(WHATIF_DIR)/func_SS_setup.tsv \
	    $(REPORT_TIMER) scripts/path_report.tcl > $(WHATIF_DIR)/path_report.log 2>&1 \
	    || { tail -n 20 $(WHATIF_DIR)/path_report.log; exit 1; }
	python3 scripts/endpoint_groups.py $(WHATIF_DIR)/func_SS_setup.tsv | tee $(WHATIF_DIR)/endpoint_groups.txt

# synthesized area per unit and cell class, and the register groups of each clock gate
# The netlist is read as it stands, so these targets never start a synthesis.
AREA_NETLIST ?= build/$(DESIGN)/synth.v
AREA_REPORT ?= build/$(DESIGN)/reports/area.txt
AREA_SCRATCH ?= build/$(DESIGN)/scratch
AREA_GATES := scripts/gate_kinds.txt
AREA_VIEWS = echo 'foreach file {$(FLOW_SETTINGS)} {source $$file}; \
    puts "--lef [join $$lef_files] --liberty [join [concat $$lib_files $$macro_lib_files]] --prefix=$$instance_prefix"' | tclsh

.PHONY: area-report check-area-report-fault

area-report: scripts/area_report.py $(AREA_GATES)
	@mkdir -p $(dir $(AREA_REPORT))
	@rm -f $(AREA_REPORT)
	@views=$$($(AREA_VIEWS)) && test -n "$$views" || { echo "area-report: the flow settings did not load"; exit 1; }; \
	python3 scripts/area_report.py $(AREA_NETLIST) $$views --gates $(AREA_GATES) --output $(AREA_REPORT)
	@cat $(AREA_REPORT)

# the first half of the netlist, which ends inside the top module, must be refused with exit 1
check-area-report-fault: scripts/area_report.py $(AREA_GATES)
	@mkdir -p $(AREA_SCRATCH)
	@test -s $(AREA_NETLIST) || { echo "check-area-report-fault: no $(AREA_NETLIST)"; exit 1; }
	@views=$$($(AREA_VIEWS)) && test -n "$$views" || { echo "check-area-report-fault: the flow settings did not load"; exit 1; }; \
	lines=$$(wc -l < $(AREA_NETLIST)); \
	head -n $$((lines / 2)) $(AREA_NETLIST) > $(AREA_SCRATCH)/area_cut.v; \
	rm -f $(AREA_SCRATCH)/area_cut.txt; \
	status=0; \
	python3 scripts/area_report.py $(AREA_SCRATCH)/area_cut.v $$views --gates $(AREA_GATES) \
	    --output $(AREA_SCRATCH)/area_cut.txt > $(AREA_SCRATCH)/area_cut.log 2>&1 || status=$$?; \
	cat $(AREA_SCRATCH)/area_cut.log; \
	rm -f $(AREA_SCRATCH)/area_cut.v; \
	test $$status -eq 1 || { echo "check-area-report-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -q '^ERROR .*area_cut\.v' $(AREA_SCRATCH)/area_cut.log || { echo "check-area-report-fault: no ERROR line on the cut netlist"; exit 1; }; \
	test ! -e $(AREA_SCRATCH)/area_cut.txt || { echo "check-area-report-fault: a report was written"; exit 1; }; \
	echo "check-area-report-fault: the netlist cut at line $$((lines / 2)) of $$lines was refused as expected"
